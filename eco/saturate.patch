diff --git a/design.json b/design.json
index e072ccc..94b1bdf 100644
--- a/design.json
+++ b/design.json
@@ -26,6 +26,7 @@
     "rtl/malva_drain.sv",
     "rtl/malva_operand_buffer.sv",
     "rtl/malva_table_store.sv",
+    "rtl/malva_score_saturate.sv",
     "rtl/malva_collector.sv",
     "rtl/malva_output_skid.sv",
     "rtl/malva_attn.sv"
diff --git a/model/gen_cases.py b/model/gen_cases.py
index fd1c98e..2dfed99 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -744,6 +744,135 @@ def case_holds(case):
     case.key_block(2, 0, SLOTS_LOW)
 
 
+# Saturation. Epsilon 1.0, gains of 2^72 and the identity slot pass small rows to the tiles
+# exactly scaled, so a query element 2^-7 times a key element k gives k * 2^137. A uniform
+# query row of 2^(offset - 7), of either sign, scales a key's whole score tree by a power of
+# two, and the offset picks the tree level at which the key overflows. Random rows of about
+# 2^-9 give ordinary scores with most keys in the same beats, and a fitted key overflows in
+# the last add for each of them.
+
+SATURATE_GAIN = 72
+SATURATE_SPREAD = 2.0 ** -9
+
+# sign and offset of each uniform query row, None for a random one
+SATURATE_ROWS = [
+    (0, 0), (1, 0), None, (0, 1),
+    (1, 1), (0, 0), (1, 0), None,
+    None, (0, -1), (0, 0), (1, 0),
+    (1, 0), None, (1, -1), (0, 0),
+]
+
+
+def level_key(level):
+    """Chunks 0 to 2^level - 1 sum to 1.5 * 2^128 at offset 0 and overflow at that tree level."""
+    chunk = [bf16_power(-12 - level) | 0x40] * 8
+    return chunk * (1 << level) + [0] * (128 - (8 << level))
+
+
+def ones_chunk(exponent):
+    """A group of 2^23 - 1 units, whose leading product is 255 * 2^(exponent + 130)."""
+    return [bf16_all_ones(exponent - 8 * step, 0) for step in range(3)] + [0] * 5
+
+
+def chunks_key(chunks):
+    values = [0] * 128
+    for index, chunk in chunks.items():
+        values[8 * index:8 * index + len(chunk)] = chunk
+    return values
+
+
+def solve(matrix, vector):
+    size = len(vector)
+    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
+    for column in range(size):
+        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
+        rows[column], rows[pivot] = rows[pivot], rows[column]
+        for i in range(size):
+            if i != column:
+                factor = rows[i][column] / rows[column][column]
+                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
+    return [rows[i][size] / rows[i][i] for i in range(size)]
+
+
+def fitted_key(rows):
+    """Level 3 in both halves for the uniform rows, and halves of 1.5 * 2^127 for each of rows.
+
+    Each pair of elements is 3 * 2^-16 plus and minus a step of 2^-16, so every chunk of the
+    key sums to that of level_key(3) exactly and a uniform row does not see the steps. The
+    steps are fitted to the differences within the pairs of the random rows.
+    """
+    base = 3 * 2.0 ** -16
+    target = 1.5 * 2.0 ** -17
+    values = []
+    for start in (0, 64):
+        reals = [[bf16_real(x) for x in row[start:start + 64]] for row in rows]
+        differences = [[row[i] - row[i + 1] for i in range(0, 64, 2)] for row in reals]
+        gram = [[sum(a * b for a, b in zip(x, y)) for y in differences] for x in differences]
+        needs = [target - base * sum(row) for row in reals]
+        weights = solve(gram, needs)
+        for pair in range(32):
+            step = round(sum(w * d[pair] for w, d in zip(weights, differences)) * 2 ** 16)
+            values += [bf16_from_real((3 + step) * 2.0 ** -16), bf16_from_real((3 - step) * 2.0 ** -16)]
+    return values
+
+
+def final_overflow_key(rng, query, gains, pairs, sign):
+    """A random key whose score with query overflows only in the last add of the tree."""
+    eps = fp32_from_real(1.0)
+    while True:
+        draw = [(-1) ** sign * rng.gauss(0.3, 1.0) for _ in range(128)]
+        for shift in range(10, 20):
+            values = [bf16_from_real(x * 2.0 ** -shift) for x in draw]
+            key = arith.normalize_row(values, eps, gains, pairs)
+            groups = [arith.bf16_dot_group(query[8 * c:8 * c + 8], key[8 * c:8 * c + 8])
+                      for c in range(16)]
+            halves = [arith.pairwise_sum(groups[:8]), arith.pairwise_sum(groups[8:])]
+            total = arith.fp32_add(*halves)
+            infinite = total & 0x7FFFFFFF == 0x7F800000
+            if infinite and not any(arith.fp32_is_nonfinite(half) for half in halves):
+                return values
+
+
+def case_saturate(case):
+    rng = case.rng
+    gains = [bf16_power(SATURATE_GAIN)] * 128
+    pairs = [(bf16_power(0), 0)] * 64
+    case.heads(epsilon_words([1.0] * 8))
+    case.gains(0, False, gains)
+    case.gains(0, True, gains)
+    case.rotation(0, pairs)
+
+    rows = []
+    for row_type in SATURATE_ROWS:
+        if row_type is None:
+            rows.append(activation_row(rng, SATURATE_SPREAD))
+        else:
+            sign, offset = row_type
+            rows.append([bf16_power(offset - 7, sign)] * 128)
+    case.query_block(0, [0], rows=rows)
+
+    # last-add overflow, 0x7F7FFFFE, random last-add overflow, level 3 that overflows in the
+    # last add for the other rows, its negative, -0x7F7FFFFF from two halves of 0x7EFFFFFF
+    # that overflow only in the last add at offset 1, a tie that rounds up to overflow,
+    # random last-add overflow of the other sign, level 1
+    query = arith.normalize_row([bf16_power(-7)] * 128, fp32_from_real(1.0), gains, pairs)
+    fitted = fitted_key([row for row, row_type in zip(rows, SATURATE_ROWS) if row_type is None])
+    keys = [
+        level_key(4),
+        chunks_key({index: ones_chunk(-14) for index in range(16)}),
+        final_overflow_key(rng, query, gains, pairs, 0),
+        fitted,
+        negate(fitted),
+        negate(chunks_key({0: ones_chunk(-11), 1: [bf16_power(-34)],
+                           8: ones_chunk(-11), 9: [bf16_power(-34)]})),
+        chunks_key({0: [bf16_power(-10)], 8: [bf16_power(-11)], 9: ones_chunk(-12)}),
+        final_overflow_key(rng, query, gains, pairs, 1),
+        level_key(1),
+    ]
+    for index, values in enumerate(keys):
+        case.key(values, 0, 0, index == len(keys) - 1)
+
+
 CASES = {
     'workload': case_workload,
     'backpressure': case_backpressure,
@@ -758,6 +887,7 @@ CASES = {
     'holds': case_holds,
     'window_load': case_window_load,
     'window_halves': case_window_halves,
+    'saturate': case_saturate,
 }
 
 
diff --git a/model/malva_arith.py b/model/malva_arith.py
index 61cbf19..30e4bdb 100644
--- a/model/malva_arith.py
+++ b/model/malva_arith.py
@@ -152,6 +152,13 @@ def pairwise_sum(values):
     return values[0]
 
 
+def fp32_saturate(x):
+    """The largest finite value of the same sign for an infinity, any other value unchanged."""
+    if fp32_is_nonfinite(x) and x & 0x7FFFFF == 0:
+        return (x & 0x80000000) | 0x7F7FFFFF
+    return x
+
+
 # reciprocal square root
 
 def isqrt(n):
diff --git a/model/malva_model.py b/model/malva_model.py
index 913fcee..bce1d7b 100644
--- a/model/malva_model.py
+++ b/model/malva_model.py
@@ -91,7 +91,8 @@ class MalvaModel:
         if block is None or block.query_block is None:
             return
         for index, key in enumerate(block.keys):
-            scores = [arith.score(query, key) for query in block.query_block]
+            # scores as they leave the output skid
+            scores = [arith.fp32_saturate(arith.score(query, key)) for query in block.query_block]
             for j in range(self.query_rows // 4):
                 data = 0
                 for i in range(4):
diff --git a/rtl/malva_attn.f b/rtl/malva_attn.f
index fa07455..210cc65 100644
--- a/rtl/malva_attn.f
+++ b/rtl/malva_attn.f
@@ -23,6 +23,7 @@ rtl/malva_row_table.sv
 rtl/malva_drain.sv
 rtl/malva_operand_buffer.sv
 rtl/malva_table_store.sv
+rtl/malva_score_saturate.sv
 rtl/malva_collector.sv
 rtl/malva_output_skid.sv
 rtl/malva_attn.sv
diff --git a/rtl/malva_collector.sv b/rtl/malva_collector.sv
index 89f7d95..500f660 100644
--- a/rtl/malva_collector.sv
+++ b/rtl/malva_collector.sv
@@ -95,8 +95,16 @@ module malva_collector import malva_pkg::*; (
     end
   end
 
+  // infinities leave as the largest finite value of their sign
+  logic [32*QUERY_ROWS-1:0] saturated;
+
+  malva_score_saturate #(.LANES(QUERY_ROWS)) u_saturate (
+    .d(scores),
+    .q(saturated)
+  );
+
   assign push_valid = en && beats_left != '0;
-  assign push_data = scores[128*beat +: 128];
+  assign push_data = saturated[128*beat +: 128];
   assign push_last = last && beat == BEAT_BITS'(SCORE_BEATS - 1);
 
 endmodule
diff --git a/rtl/malva_score_saturate.sv b/rtl/malva_score_saturate.sv
new file mode 100644
index 0000000..4d5a0bd
--- /dev/null
+++ b/rtl/malva_score_saturate.sv
@@ -0,0 +1,17 @@
+module malva_score_saturate #(
+  parameter int LANES = 4
+) (
+  input  logic [32*LANES-1:0] d,
+  output logic [32*LANES-1:0] q
+);
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    logic [31:0] score;
+    logic        infinite;
+
+    assign score = d[32*lane +: 32];
+    assign infinite = score[30:23] == 8'hFF && score[22:0] == 23'd0;
+    assign q[32*lane +: 32] = infinite ? {score[31], 8'hFE, 23'h7FFFFF} : score;
+  end
+
+endmodule
diff --git a/sim/malva_attn_sim.f b/sim/malva_attn_sim.f
index c753ff3..816a6c9 100644
--- a/sim/malva_attn_sim.f
+++ b/sim/malva_attn_sim.f
@@ -23,6 +23,7 @@ rtl/malva_row_table.sv
 rtl/malva_drain.sv
 rtl/malva_operand_buffer.sv
 rtl/malva_table_store.sv
+rtl/malva_score_saturate.sv
 rtl/malva_collector.sv
 rtl/malva_output_skid.sv
 rtl/malva_attn.sv
diff --git a/tb/malva_attn_tb.sv b/tb/malva_attn_tb.sv
index b6befff..1e9eeb1 100644
--- a/tb/malva_attn_tb.sv
+++ b/tb/malva_attn_tb.sv
@@ -82,6 +82,7 @@ module malva_attn_tb;
 
   // run set-up
   string test_name;
+  string case_dir;
   int seed;
   real period_ns;
   int phase_count;
@@ -91,6 +92,7 @@ module malva_attn_tb;
   real rates [MAX_PHASES];
   string current_case;
   ready_mode_t stretch_modes [3];
+  bit random_throughout [MAX_PHASES];
   bit report_latency;
   bit report_flow;
 
@@ -245,8 +247,8 @@ module malva_attn_tb;
     string in_path;
     string out_path;
 
-    in_path = {"tests/cases/", name, ".in.hex"};
-    out_path = {"tests/cases/", name, ".out.hex"};
+    in_path = {case_dir, "/", name, ".in.hex"};
+    out_path = {case_dir, "/", name, ".out.hex"};
     for (int i = 0; i < IN_DEPTH; i++) in_lines[i] = {LINE_END, 272'd0};
     for (int i = 0; i < OUT_DEPTH; i++) out_lines[i] = {LINE_END, 128'd0};
     $readmemh(in_path, in_lines);
@@ -464,6 +466,7 @@ module malva_attn_tb;
   function automatic ready_mode_t current_mode();
     int stretch;
 
+    if (random_throughout[phase]) return READY_RANDOM;
     stretch = (out_beat_count == 0) ? 0 : (beats_in_phase * 3) / out_beat_count;
     if (stretch > 2) stretch = 2;
     return stretch_modes[stretch];
@@ -478,6 +481,7 @@ module malva_attn_tb;
       rate_names[i] = "";
       rate_by_period[i] = 1'b0;
       rates[i] = -1.0;
+      random_throughout[i] = 1'b0;
     end
     stretch_modes = '{READY_HIGH, READY_RANDOM, READY_RANDOM};
     case (test_name)
@@ -522,10 +526,12 @@ module malva_attn_tb;
       end
 
       "reset", "deadlock", "queries", "rewrite", "malformed": case_names[0] = test_name;
+      // The saturation case runs under random back-pressure from its first beat, not only
+      // in the later stretches as the other two do.
       "arith_holds": begin
-        case_names[0] = "arith";
-        case_names[1] = "holds";
-        phase_count = 2;
+        case_names = '{"arith", "holds", "saturate"};
+        phase_count = 3;
+        random_throughout[2] = 1'b1;
       end
       "queries_rewrite": begin
         case_names[0] = "queries";
@@ -621,8 +627,10 @@ module malva_attn_tb;
   initial begin
     test_name = "workload";
     current_case = "";
+    case_dir = "tests/cases";
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
     if (random_state == 0) random_state = 1;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index eeae91c..b5cefe2 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -180,6 +180,22 @@ The beat counts below are for ``R = 2``.
        the 8 heads, all in one half of the window, and four rotation packets behind each
        block write the other half for the next period. Two periods are sent, and the first
        key block of a third ends the case.
+   * - ``saturate``
+     - 225
+     - 36
+     - One query block and nine keys with scores near the largest FP32 value. Epsilon
+       1.0, gains of 2^72 and an identity slot scale small rows exactly. Twelve query
+       rows are uniform (±2^-8, ±2^-7 or ±2^-6), so they scale a key's whole score tree
+       by a power of two, and four random rows of about 2^-9 give ordinary scores with
+       most keys in the same beats. Scores that overflow in the last add of the tree with
+       both halves finite, one of them only by rounding a tie, leave as the largest finite
+       value of their sign. Every row receives such scores of both signs. The random rows
+       and the rows of ±2^-8 get them from two keys of opposite sign whose element pairs
+       are fitted to the random rows, and the rows of ±2^-6 from the 0x7F7FFFFE key and
+       from a key of the other sign with two halves of 0x7EFFFFFF. Scores that overflow in
+       a group or at an inner level of the tree stay the canonical NaN, and exactly
+       0x7F7FFFFF, 0x7F7FFFFE and their negatives pass unchanged. The testbench runs the
+       case with a random ``m_axis_tready``.
 
 The testbench measures the key rate of ``window`` over the keys ahead of the last one,
 from the first score to the first beat of the last key, and that of the two scheduler
diff --git a/tests/cases/saturate.in.hex b/tests/cases/saturate.in.hex
new file mode 100644
index 0000000..c06d11e
--- /dev/null
+++ b/tests/cases/saturate.in.hex
@@ -0,0 +1,226 @@
+100053f8000003f8000003f8000003f8000003f8000003f8000003f8000003f800000
+000036380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+100006380638063806380638063806380638063806380638063806380638063806380
+010036380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+000006380638063806380638063806380638063806380638063806380638063806380
+100006380638063806380638063806380638063806380638063806380638063806380
+0000400003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+0000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+1000000003f8000003f8000003f8000003f8000003f8000003f8000003f8000003f80
+000013c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+100003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+01001bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+10000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+020013a18bad8ba19ba043ac63822ba0239e6b947b9dbbb2b3ac6bb3fba9cbaf43b35
+00000ba3fb927ba813b043aa7bace3b363a64ba8c3b45b9ff3adaba9836323ad039d4
+000003906ba423b14b9ceb991bae03889bb0bbb04ba95ba933a943b1fba93bb34ba93
+000003b513a40ba393abfba423ad13a0d3a913a80baf139f93b1e3b51b93a3a95b999
+000003ab4bb1e3b103aad3b0639d1bb86bb033b84ba06ba87bb6e3a6fb99b3b0cbb05
+00000bb00ba69ba03b8dd3b19ba1c3b1b3b54bb3e3b013bbdba80ba31ba2db99ab9d0
+00000bb4039acb83c3b13bad7babfba41bb40bb4dbb143b1ebb1d39fa399eba173946
+10000baae3ade3a3d3ab1b92dbb1d3a21baffbacfba4ebb40baad39963a4d3acfb9bf
+030013c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+000003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+100003c803c803c803c803c803c803c803c803c803c803c803c803c803c803c803c80
+04001bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+00000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+10000bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80bc80
+050013c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+100003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+06001bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+10000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+07001bb20bb133a993b153b783b473aa0b8ccb7f1ba95bb733b293b173b7bba933b01
+00000ba67b8d83a2c3b263a89baafba4e3ac339e23b1fb98ebb2fb9ebbb3eba8bb863
+00000ba87bb173ac038c6bababa6e36ddb98eb9b2bac3bb423b433b13b98a39ad3b0b
+000003b1bbb003aa3bab53b533a53badf3a96baf5bb063b0dbb56bb59bb543b073b8e
+000003a1eba9e3a8f39efb9ddba3b3af13aa93a0cbb173b20ba213999ba2839f337e9
+00000bacfbb0ebb24ba9fbaa43ad5bb1e3a443abdb85e399dbb2d3ae93ad4ba46badf
+000003b05b843bababb0e3b20baa2ba81b9e5bb3e3b41baec3ab73b38bb34bbaebafa
+100003b1b3a5fbb42bb85bb08b96bbb56398dbb823b283907bb03ba6db9003b29badd
+08001bb1e3b43ba1238fdb9e93aab39873ad9ba01ba8a3aa839b4ba83ba483a8a3aa9
+000003aecbb9b3a853b82ba8f38813af4bb5ebb1abaa838ce3b583b6e3984bb21bad3
+00000bb733b0fba9abb94bb97bb41bad3bb8439efba493b02bab8bb10bb16ba413aa3
+00000bb1cbb493a3cbb0fbb00b984bb83bad4ba7ebabbbabcba693abb39e3390cba8e
+000003b463a8c3a8fbb5dbab3b7bc3b7fbac3bb1c39c3b859baa13b2839a5baba3a3d
+00000b779395abb8e3a383a8e3ababb253b243a67ba433a703a673b183b0dba9aba32
+00000b9fbbaad3969badcb91dbb33b8b0ba89bb7c39e53addba8d3a033b3dbab1baea
+10000bb1aba90b9d9ba2b3a9abb75bb6c3b53bb11b6e5ba8839ad3b1f3aef3adfbb2e
+090013b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+000003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+100003b803b803b803b803b803b803b803b803b803b803b803b803b803b803b803b80
+0a0013c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+100003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+0b001bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+10000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+0c001bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+00000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+10000bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00bc00
+0d001ba573ba539533b413ac5ba59bb09bb3abb3dbac83ae13ad8ba753b1abb553b76
+00000b9593b08ba8bb9773b383910bb123830bb62bb80b9d5b983bb0d3abf399fba86
+00000ba92bb293a8abac3ba14bb3abafdb85cbb053b823900b9edbaaabb1a39723a8d
+00000ba5ebb15394a36fdbb6e3a883b1e3b18ba913b63b9febb2fb9db3b133b48baef
+000003ae4ba9bba45bac5bac6bb02bb753a10b72d3ac1baacbb9339873acd3b66b9e7
+00000baa9baea38f03acc3b40bb1a3afaba4b3ab8bad13af03b483a1f3ac139083ac0
+00000b9fabb32ba9739cf3a3dba26ba68ba853ae5bb66badfbb1b381139c53a9e3ada
+100003abd3a9d37753acdb9113ab2bb16bb4eb8c7bb05ba1aba393ac13b15bb38bac3
+0e001bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+00000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+10000bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80bb80
+0f0013c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+000003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+100003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c003c00
+0000237c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+0000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+1000037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c037c0
+000020000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+000000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+100000000000000000000000030ff34ff38ff0000000000000000000030ff34ff38ff
+0000237b937bf385e3785381236c937cfb801b52ab8f6b748383438f9b898377db842
+00000b7523891b875385a37173843b871b8ba38dc3765b67f384538823804b7393442
+00000b78e390637ce38cdb90038f5384eb7063854b8b738ec390b38aeb7f837a3b784
+00000b81038bd3812b59437b0386237ca3865b810b789386e3885368d36c9387d38bc
+0000038b937033867b81c383938283893b783388836ee378238d1b8dab7e4b8bd38f8
+0000037953934b7ad3905b7f838fe37b9b719b88537deb808b7f3b884b72fb69338ab
+0000037aa37fa38ad385db87f38313849391b3884359a371e38c13851b8a4b8963758
+10000b726389eb806b6e1372639123751387a38903816b85fb66db8f837e938573881
+00002b9e83a0cb920398038e0b780378038a038c00000b9a039d0b96039a0ba043a1c
+0000039a8b970b9b839e83990b9403988b930b97039a8b90039603950b8e038003880
+00000b94039903a00b9d0384038403960b900b8a03930b880392039a8b970b98039b0
+0000039d8b9a83990b940b9503998b98039b0378038a03990b9403900b8003980b920
+000003a40ba2839e8b9b838e0b780b96039a038c000003a44ba2c3900b8003a18ba00
+0000038a03780b9f83a143a18ba00b910397039b8b98839c0b990b8003900b8a03930
+0000039a8b970b8a039303a0cb9e83930b8a0384038403998b9503950b8e0b96039a0
+10000b8003900b8a039303900b800b9a039d0b98839b838403840b8a0393039e8b9b8
+0000239e8ba0c3920b980b8e03780b780b8a0b8c0000039a0b9d03960b9a03a04ba1c
+00000b9a8397039b8b9e8b9903940b98839303970b9a83900b960b95038e0b800b880
+000003940b990ba0039d0b840b840b960390038a0b9303880b920b9a839703980b9b0
+00000b9d839a8b99039403950b9983980b9b0b780b8a0b9903940b9003800b9803920
+00000ba403a28b9e839b8b8e037803960b9a0b8c00000ba443a2cb9003800ba183a00
+00000b8a0b78039f8ba14ba183a003910b970b9b83988b9c039903800b90038a0b930
+00000b9a8397038a0b930ba0c39e8b93038a0b840b840b9983950b95038e03960b9a0
+100003800b90038a0b930b900380039a0b9d03988b9b8b840b84038a0b930b9e839b8
+000020000000000000000000000000000ae8000000000000000000000b27fb67fba7f
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000ae8000000000000000000000b27fb67fba7f
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+100000000000000000000000000000000000000000000000000000000000000000000
+000020000000000000000000000000000000000000000000000000000000000003a80
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000031ff35ff39ff00000000000000000000000000003a00
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+100000000000000000000000000000000000000000000000000000000000000000000
+00002b5f938473829b700b900b825b8043682b83b388fb84eb8afb859b8c43690b84f
+00000b7b8b782b908b86bb6a8b7a4b8cb378db82d381a3874b7ec37db3841b7f7b850
+00000b8443868b8aeb8a038a2b8313908b86f390b3834b912373037e3b87f3803b832
+00000b880b92838be38a5b68eb8383703b8d4b6dcb819b8a4b928b8b3b836b701383c
+00000b8b8b888b725b8f43806384838b4b6c5378eb791b94c382f38a938403790b84e
+0000037f537cab88bb7b03914b7a1b62137e3b88937dcb874b857b816b853b776b89f
+000003768b910b92937b7b847b5b836a6b702b775b833b7fcb887b8fa38cd379cb85d
+1000038a838bbb84638ac381cb7893859b899b8c8388738d7b899b826b639b8303738
+010023940394039403940394039403940394039403940394039403940394039403940
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+100000000000000000000000000000000000000000000000000000000000000000000
+F00000000000000000000000000000000000000000000000000000000000000000000
diff --git a/tests/cases/saturate.out.hex b/tests/cases/saturate.out.hex
new file mode 100644
index 0000000..d1f9a8a
--- /dev/null
+++ b/tests/cases/saturate.out.hex
@@ -0,0 +1,37 @@
+07fc00000fc351850ff7fffff7f7fffff
+0fd023824ff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f400000fd9e8e5a
+07f7fffffff400000fd155ac4ff7fffff
+07f7ffffffd08a653ff7ffffe7f7ffffe
+07d6b0319ff7ffffe7f7ffffeff7fffff
+0ff7ffffe7f7ffffe7efffffefd8f64d5
+07f7ffffefefffffefc650869ff7ffffe
+07fc00000fe08b2e3ff7fffff7f7fffff
+07cd500ecff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f3034a8fdf53d3b
+07f7fffffff3034a8fe9895f4ff7fffff
+07fc000007f7fffff7fc000007fc00000
+07f7fffff7fc000007fc000007fc00000
+07fc000007fc000007f7fffff7f7fffff
+07fc00000ff7fffff7f7fffff7fc00000
+07fc00000ff7fffff7fc000007fc00000
+0ff7fffff7fc000007fc000007fc00000
+07fc000007fc00000ff7fffffff7fffff
+07fc000007f7fffffff7fffff7fc00000
+0ff7ffffffd3f86347f7fffffff7fffff
+0fe02250a7f7fffffff7fffff7f7fffff
+07f7fffffff7ffffffefffffffe03243b
+0ff7fffff7efffffffe5858cd7f7fffff
+07fc000007d42f04cff7fffff7f7fffff
+07e2c3aacff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f0000007d703f00
+07f7fffffff0000007e7903baff7fffff
+07fc00000fd5773697f7fffffff7fffff
+0fd85a0367f7fffffff7fffff7fc00000
+07f7fffffff7fffffff0a44207d928466
+0ff7fffff7f0a44207d43f39a7f7fffff
+07fc00000fd88fb007fc000007fc00000
+07e0beba07fc000007fc000007fc00000
+07fc000007fc000007f4000007d2f0e00
+17fc00000ff4000007d43b4007fc00000
+F00000000000000000000000000000000
