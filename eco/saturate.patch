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
index fd1c98e..ebfe327 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -744,6 +744,93 @@ def case_holds(case):
     case.key_block(2, 0, SLOTS_LOW)
 
 
+# Saturation. Epsilon 1.0, gains of 2^72 and the identity slot pass small rows to the tiles
+# exactly scaled, so a query element 2^-7 times a key element k gives k * 2^137. A uniform
+# query row of 2^(offset - 7), of either sign, scales a key's whole score tree by a power of
+# two, and the offset picks the tree level at which the key overflows. Random rows of about
+# 2^-100 give ordinary scores in the same beats.
+
+SATURATE_GAIN = 72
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
+            rows.append(activation_row(rng, 2.0 ** -100))
+        else:
+            sign, offset = row_type
+            rows.append([bf16_power(offset - 7, sign)] * 128)
+    case.query_block(0, [0], rows=rows)
+
+    # last-add overflow, 0x7F7FFFFE, random last-add overflow, level 3, 0x7F7FFFFF, a tie that
+    # rounds up to overflow, random last-add overflow of the other sign, level 1
+    query = arith.normalize_row([bf16_power(-7)] * 128, fp32_from_real(1.0), gains, pairs)
+    keys = [
+        level_key(4),
+        chunks_key({index: ones_chunk(-14) for index in range(16)}),
+        final_overflow_key(rng, query, gains, pairs, 0),
+        level_key(3),
+        chunks_key({0: [bf16_power(-10)], 8: ones_chunk(-11)}),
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
@@ -758,6 +845,7 @@ CASES = {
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
index eeae91c..b0865f0 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -180,6 +180,19 @@ The beat counts below are for ``R = 2``.
        the 8 heads, all in one half of the window, and four rotation packets behind each
        block write the other half for the next period. Two periods are sent, and the first
        key block of a third ends the case.
+   * - ``saturate``
+     - 217
+     - 32
+     - One query block and eight keys with scores near the largest FP32 value. Epsilon
+       1.0, gains of 2^72 and an identity slot scale small rows exactly. Twelve query
+       rows are uniform (±2^-8, ±2^-7 or ±2^-6), so they scale a key's whole score tree
+       by a power of two, and four random rows give ordinary scores in the same beats.
+       Scores that overflow in the last add of the tree with both halves finite, one of
+       them only by rounding a tie, leave as the largest finite value of their sign.
+       Scores that overflow in a group or at an inner level of the tree stay the
+       canonical NaN, and exactly 0x7F7FFFFF, 0x7F7FFFFE and their negatives pass
+       unchanged. Both infinities occur in every lane, and the testbench runs the case
+       with a random ``m_axis_tready``.
 
 The testbench measures the key rate of ``window`` from its first score to its last, and
 that of the two scheduler orders from the first score to the first score of their last
diff --git a/tests/cases/saturate.in.hex b/tests/cases/saturate.in.hex
new file mode 100644
index 0000000..95d5408
--- /dev/null
+++ b/tests/cases/saturate.in.hex
@@ -0,0 +1,218 @@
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
+020010c988d588c998c840d460aa28c820c668bc78c5b8dab0d468dbf8d1c8d740db5
+000008cbf8ba78d010d840d278d4e0db60ce48d0c0dc58c7f0d5a8d1808b20d500c54
+000000b868cc20d948c4e8c118d600b098d8b8d848d158d130d140d9f8d138db48d13
+000000dd10cc08cb90d3f8cc20d510c8d0d110d008d710c790d9e0dd18bba0d158c19
+000000d348d9e0d900d2d0d860c518e068d830e048c868d078dee0cef8c1b0d8c8d85
+000008d808ce98c838b5d0d998c9c0d9b0dd48dbe0d810e3d8d008cb18cad8c1a8c50
+000008dc00c2c8abc0d938d578d3f8cc18dc08dcd8d940d9e8d9d0c7a0c1e8c970bc6
+100008d2e0d5e0cbd0d318bad8d9d0ca18d7f8d4f8cce8dc08d2d0c160ccd0d4f8c3f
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
+070018da08d930d190d950df80dc70d208b4c8a718d158df30da90d970dfb8d130d81
+000008ce78b580cac0da60d098d2f8cce0d430c620d9f8c0e8daf8c6b8dbe8d0b8ae3
+000008d078d970d400b468d3a8cee095d8c0e8c328d438dc20dc30d938c0a0c2d0d8b
+000000d9b8d800d238d350dd30cd38d5f0d168d758d860d8d8dd68dd98dd40d870e0e
+000000c9e8d1e0d0f0c6f8c5d8cbb0d710d290c8c8d970da08ca10c198ca80c730a69
+000008d4f8d8e8da48d1f8d240d558d9e0cc40d3d8ade0c1d8dad0d690d548cc68d5f
+000000d858ac38d3a8d8e0da08d228d018c658dbe0dc18d6c0d370db88db48e2e8d7a
+100000d9b0cdf8dc28e058d888beb8dd60c0d8e020da80b878d838ced8b800da98d5d
+080018d9e0dc38c920b7d8c690d2b0c070d598c818d0a0d280c348d038cc80d0a0d29
+000000d6c8e1b0d050e028d0f0b010d748dde8d9a8d280b4e0dd80dee0c048da18d53
+000008df30d8f8d1a8e148e178dc18d538e040c6f8cc90d828d388d908d968cc10d23
+000008d9c8dc90cbc8d8f8d808c048e038d548cfe8d3b8d3c8ce90d3b0c630b8c8d0e
+000000dc60d0c0d0f8ddd8d338a3c0dff8d438d9c0c438ad98d210da80c258d3a0cbd
+0000089f90bda8e0e0cb80d0e0d3a8da50da40ce78cc30cf00ce70d980d8d8d1a8cb2
+000008c7b8d2d0be98d5c8b9d8db38b308d098dfc0c650d5d8d0d0c830dbd8d318d6a
+100008d9a8d108c598cab0d1a8df58dec0dd38d9189658d080c2d0d9f0d6f0d5f8dae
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
+0d0018cd70e250bd30dc10d458cd98d898dba8dbd8d480d610d588cf50d9a8dd50df6
+000008bd90d888d0b8bf70db80b908d920ab08de28e008c558c038d8d0d3f0c1f8d06
+000008d128da90d0a8d438c948dba8d7d8adc8d850e020b808c6d8d2a8d9a0bf20d0d
+000008cde8d950bca097d8dee0d080d9e0d988d110de38c7e8daf8c5b0d930dc88d6f
+000000d648d1b8cc58d458d468d828df50c9089ad0d418d2c8e130c070d4d0de68c67
+000008d298d6a0b700d4c0dc08d9a0d7a8ccb0d388d510d700dc80c9f0d410b880d40
+000008c7a8db28d170c4f0cbd8ca68ce88d050d658de68d5f8d9b0a910c450d1e0d5a
+100000d3d0d1d09f50d4d8b910d328d968dce8b478d858c9a8cb90d410d958db88d43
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
+000023840384038403840384038403840384038403840384038403840384038403840
+000003840384038403840384038403840384038403840384038403840384038403840
+000003840384038403840384038403840384038403840384038403840384038403840
+000003840384038403840384038403840384038403840384038403840384038403840
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+100000000000000000000000000000000000000000000000000000000000000000000
+000020000000000000000000000000000000000000000000000000000000000003a80
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000000000000000000327f367f3a7f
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
index 0000000..fc1f5de
--- /dev/null
+++ b/tests/cases/saturate.out.hex
@@ -0,0 +1,33 @@
+07fc00000ceb51850ff7fffff7f7fffff
+0cf823824ff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f400000d01e8e5a
+07f7fffffff400000cf955ac4ff7fffff
+07f7fffffcf88a653ff7ffffe7f7ffffe
+04feb0319ff7ffffe7f7ffffeff7fffff
+0ff7ffffe7f7ffffe7efffffed00f64d5
+07f7ffffefefffffecee50869ff7ffffe
+07fc00000d088b2e3ff7fffff7f7fffff
+04f5500ecff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f3034a8d0753d3b
+07f7fffffff3034a8d11895f4ff7fffff
+07fc000004f1ddeb07fc000007fc00000
+04f1a26307fc000007fc000007fc00000
+07fc000007fc000007f400000d075e500
+07fc00000ff400000cf9e52487fc00000
+07fc000004fc44184ff7fffff7f7fffff
+05082ee46ff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7effffff50833432
+07f7ffffffeffffff50da2260ff7fffff
+07fc000004fc2f04cff7fffff7f7fffff
+050ac3aacff7fffff7f7fffff7fc00000
+0ff7fffff7f7fffff7f0000004ff03f00
+07f7fffffff00000050f903baff7fffff
+07fc00000cfd773697f7fffffff7fffff
+0d005a0367f7fffffff7fffff7fc00000
+07f7fffffff7fffffff0a442050128466
+0ff7fffff7f0a44204fc3f39a7f7fffff
+07fc00000d008fb007fc000007fc00000
+0508beba07fc000007fc000007fc00000
+07fc000007fc000007f4000004faf0e00
+17fc00000ff4000004fc3b4007fc00000
+F00000000000000000000000000000000
