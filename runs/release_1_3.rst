Release 1.3: infinite scores leave as the largest finite value
==============================================================

Release 1.3 changes the function of the routed top of release 1.2 by a scripted ECO. An
FP32 score that comes out of the arithmetic as +infinity or -infinity leaves on
``m_axis_tdata`` as ``0x7F7FFFFF`` or ``0xFF7FFFFF``. A NaN score stays the canonical NaN
and every finite score is unchanged. The tile, its GDS, abstract, netlist and views, and
release 1.2's own sources and databases stay as they were: ``make`` still rebuilds both
levels of release 1.2, applies ``eco/saturate.patch`` to a copy of the sources in
``build/malva_attn_eco/src``, and changes the routed top of release 1.2 to match it. The
runs are:

* eco-trial: the ECO stage on global routes, with the saturation at the output
  register's data input and then on the collector's score register (commits 8074202 to
  7cc1351, build folders outside the project's stages); only the second was kept.
* so-eco-1: whole sign-off run of ``signoff/malva_attn_eco.toml`` at commit 7e34833 with
  the first case and a flattened resynthesis. FAIL: ``equiv``, ``frozen`` (an ``except``
  entry that named no change) and ``power``/``ir`` (the workload run's name), 28 passed.
* so-eco-2: the same with ``--record`` at commit 65ff2c7, with the case of section 2 and
  the saturation kept whole in the resynthesis. SIGNOFF PASS, 32 passed.
* eco-own: ``make eco-own`` at commit 65ff2c7: scan shift, flat timing, view check, reset
  simulation and the testbench on both netlists.
* drc-eco-2 and drc-eco-3: further DRC draws of the ECO'd top (``--only drc --seed 2``
  and ``--seed 3``, each with its own ``--out``) at commit 65ff2c7. PASS.
* drc-eco-4 and on: further draws chosen by their windows (section 6), in the work area,
  whose databases are those of commit 0930c2e (clean-6 rebuilt them byte for byte). PASS.
* handoff-eco: ``make VARIANT=eco LEVEL=malva_attn handoff`` at commit 1f070dd.
* ci-5: ``.ci/run`` in a clean clone of commit eff95e5 with an empty home folder. PASS in
  1,002 s.
* clean-5: in a clean clone of commit eff95e5 with empty build and home folders, the
  flows of both levels and ``make eco``, then the sign-off of the tile and of the ECO'd
  top with ``--release``, ``make eco-own`` and ``make targets-eco`` (section 9).
* clean-6: in a clean clone of commit 0930c2e (the design files of eff95e5; the later
  commits changed documents only) with empty build and home folders, the whole
  ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` (section 9).

1. The change and where it sits
-------------------------------

An infinity made inside the score tree is non-finite for the next add and becomes NaN,
so an infinity reaches the score only from the last add, inside the tile. The change is
therefore the top's own. ``rtl/malva_score_saturate.sv`` tests each 32-bit lane
(exponent all ones, fraction zero) and replaces it by ``{sign, 0xFE, 0x7FFFFF}``. The
collector applies it between its score register ``u_collector.u_scores`` (16 lanes, one
for each query row) and the beat multiplexer, so the output skid's entries and its output
register take replaced scores. Beats, order, ``m_axis_tlast``, latency and the skid are
unchanged, and ``m_axis_tdata`` is still driven by the output register.

The first trials put the saturation at the output register's data input, four lanes,
since that is where the routed netlist keeps a named net for every bit of the pushed or
stored beat. Each lane's 32 output flops stand along some 90 um of the east edge
(y 53 to 146 um), next to their ports, and their data arrive behind the beat select, the
top's most critical path into the skid (+147 ps at SS in release 1.2). On global routes
the trials missed setup at SS by 194 ps (a flag buffered to 23 OR gates), 101 ps (the
test built twice a lane), 83 ps (the exponent and the quiet bit alone) and 107 ps
(AND-OR-invert gates taking the finite reasons), mostly from the wire across each lane and
the load added to each bit's last gate. The score register's flops stand within 13 to
40 um a lane beside the tiles, and their data reach the beat multiplexer ahead of the
select, so the kept version tests the lanes there: +16 ps at SS on global routes, +36.27
ps after extraction (section 4). It costs 1,024 cells, four times the output register
version, in a strip with room.

2. The patch, the case and the testbench
----------------------------------------

``eco/saturate.patch`` holds the new module and its instance in the collector, its place
in the file lists, the model's rule (``fp32_saturate`` in ``model/malva_arith.py``,
applied where a key's scores are packed into beats), the generator of a new case
``saturate`` with the case itself, and the testbench's change: a ``+cases=DIR`` plusarg,
and ``saturate`` as the third phase of ``arith_holds`` under random back-pressure from its
first beat (the sign-off allows twelve runs, and the design has twelve). Every earlier
case regenerates byte for byte.

The case (225 input lines, 36 output beats) gives every query row both infinities from a
last add whose halves are finite, and holds inner overflows ending as NaN (group level
and levels 1 to 3), scores of ``0x7F7FFFFE``, ``0xFF7FFFFE``, ``0x7F7FFFFF`` and
``0xFF7FFFFF``, a rounding tie that overflows, and finite scores in the same beats. The
review found that six rows never saw an infinity in the first version (217 lines, 32
beats), so that a netlist missing one lane's saturation passed; each of the 16 one-lane
mutants fails the case now.

``make eco-bench`` runs the testbench on the netlists (commit 65ff2c7, eco-own): release
1.2's bench on release 1.2's top and the ECO's bench on the ECO'd top, all twelve runs,
and the ECO's ``arith_holds`` on release 1.2's top, which fails in the ``saturate`` phase
alone::

    error: output beat 0 (line 1): expected 7fc00000 fc351850 ff7fffff 7f7fffff last 0, seen 7fc00000 fc351850 ff800000 7f800000 last 0 (test arith_holds, case saturate, cycle 11685)
    error: output beat 1 (line 2): expected fd023824 ff7fffff 7f7fffff 7fc00000 last 0, seen fd023824 ff800000 7f800000 7fc00000 last 0 (test arith_holds, case saturate, cycle 11686)
    error: output beat 2 (line 3): expected ff7fffff 7f7fffff 7f400000 fd9e8e5a last 0, seen ff800000 7f800000 7f400000 fd9e8e5a last 0 (test arith_holds, case saturate, cycle 11687)
    error: output beat 3 (line 4): expected 7f7fffff ff400000 fd155ac4 ff7fffff last 0, seen 7f800000 ff400000 fd155ac4 ff800000 last 0 (test arith_holds, case saturate, cycle 11688)

On the ECO'd top every run passes, and the eleven earlier runs print the same figures as
on release 1.2's top::

    run                            1.2   1.3  figures
    test=workload                 pass  pass  equal: key_rate_pct=100.29 key_latency_cycles=39 stall_cycles=0 cycles=5633
    test=backpressure,seed=1      pass  pass  equal: key_latency_min_cycles=39 key_latency_mean_cycles=62.10 key_latency_max_cycles=398 skid_peak_beats=3 ...
    test=backpressure,seed=2      pass  pass  equal: key_latency_min_cycles=39 key_latency_mean_cycles=54.40 key_latency_max_cycles=283 skid_peak_beats=3 ...
    test=toggle                   pass  pass  equal: key_latency_min_cycles=39 key_latency_mean_cycles=45.11 key_latency_max_cycles=47 skid_peak_beats=2 ...
    test=wait_valid               pass  pass  equal: key_latency_min_cycles=39 key_latency_mean_cycles=46.82 key_latency_max_cycles=47 skid_peak_beats=2 ...
    test=reset                    pass  pass  equal: stall_cycles=555 cycles=4830
    test=halves                   pass  pass  equal: stall_cycles=299 cycles=3484
    test=deadlock                 pass  pass  equal: stall_cycles=643 cycles=3424
    test=queries_rewrite          pass  pass  equal: stall_cycles=1866 cycles=9044
    test=malformed                pass  pass  equal: stall_cycles=546 cycles=4676
    test=arith_holds              pass  pass  DIFFER: stall_cycles=1577 cycles=12043
    test=schedule                 pass  pass  equal: window_key_rate_pct=28.80 load_order_key_rate_pct=88.66 halves_order_key_rate_pct=100.00 stall_cycles=0 cycles=26162
    case on release 1.2: failed, 4 error lines, 0 outside the saturate phase
    eco bench: PASS (0 failures)

The key rates above were taken with the testbench's earlier measure; with the measure
as it now is they read 100.00 and 28.39 on both netlists (``key_rate.rst``, run clean-7).
``arith_holds`` differs because it runs the third phase on the ECO'd top only. The
sign-off's ``bench`` and ``gatesim`` run the same bench on the patched RTL, the
resynthesized netlist and the ECO'd netlist.

3. The ECO stage
----------------

``flow/eco_edit.tcl`` reads release 1.2's routed ``final.odb`` and finds every object by
name: the score register's 512 flops (``u_collector.u_scores.g_group*``, bit ``64g+k``),
checks that each flop's data come from its tile's ``score_data`` pin through buffers and
inverters with even inversions, so that ``QN`` holds the complement, and sorts each
flop's loads into the scan chain's (scan inputs, and buffers that feed only scan inputs)
and the score's. The netlist change was written by hand from the patched module and
works on the complement: for each lane, ``NAND4``/``NAND3`` gates give "a fraction bit
is set" for six groups, two ``OR4`` "an exponent bit is clear", and three copies of
``NOR3, NOR3, NOR2`` turn them into the three parts of the infinity test, each copy for a
third of the lane's flops by position. Each fraction bit's new complement is
``AOI31(test, bit)``, with the bit from an inverter, and the exponent's lowest bit's is
``AO31(test, complement)``. The score's loads of bits 0 to 23 move to the new nets; bits
24 to 31 are unchanged. The edit was proved by eqcheck against the patched RTL's
netlist, and by the sign-off's ``equiv`` and ``rtl`` (section 5).

New cells start beside the pins they join and are legalized with every start cell
locked; the stage stops if any start cell moved. Fill under a new cell is removed and
the rest of the fill is put back under its own name, and the finishing stage fills the
gaps. The changed nets are routed globally in the same session and in detail by
``flow/eco_route.tcl`` (0 violations left, 0 antenna violations), then
``flow/finish.tcl`` extracts and writes the DEF and GDS, and ``flow/views.tcl`` the views.
The stages took 4.6, 18.0 and 9.1 s at four threads in clean-5.

.. list-table:: Cells and nets of the ECO
   :header-rows: 1

   * - type
     - added
   * - ``AOI31xp67_ASAP7_75t_SL``
     - 368
   * - ``INVx1_ASAP7_75t_SL``
     - 368
   * - ``NOR3x1_ASAP7_75t_SL``
     - 96
   * - ``NAND4xp75_ASAP7_75t_SL``
     - 80
   * - ``NOR2x1_ASAP7_75t_SL``
     - 48
   * - ``OR4x1_ASAP7_75t_SL``
     - 32
   * - ``AO31x2_ASAP7_75t_SL``
     - 16
   * - ``NAND3x1_ASAP7_75t_SL``
     - 16
   * - all (none removed or resized)
     - 1,024

The edit moved 384 score loads and changed 1,536 nets (512 register outputs and 1,024
new nets); the router moved the wires of 328 more nets out of the way, 1,864 in all by
the sign-off's count. 793 fill and decap cells stood where new cells went; the finishing
stage put 544 fill cells into the gaps around them. The new cells stand in two strips
beside the tiles' east edge, x 512.6 to 523.4 um, y 27.8 to 76 um and 200 to 249.5 um,
at most 8.7 um from their first places.

.. image:: release_1_3_eco_cells.png
   :width: 600

The east edge of the ECO'd top from x 470 um and y 10 to 95 um (``make eco-picture``),
with each new cell drawn as a white box: the southern strip beside the tiles of the
south row (left, outlined).

4. Timing
---------

Sign-off figures of release 1.2's top (clean-4) and of the ECO'd top (so-eco-2), in ps,
with the project's flat timing (release 1.2: clean-4; 1.3: eco-own):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, functional mode, SS / TT / FF
     - +38.6 / +131.7 / +182.3
     - +39.4 / +131.3 / +182.9
   * - hold, functional mode, SS / TT / FF
     - +21.9 / +11.8 / +6.3
     - +21.9 / +11.8 / +5.4
   * - setup in shift mode, SS
     - +3,898.7
     - +3,899.4
   * - flat setup at SS, flat hold at SS and FF
     - +16.1, +21.0, +7.4
     - +16.1, +21.0, +7.4
   * - flat clock skew at SS and FF
     - 83.1, 43.9
     - 83.1, 44.6
   * - routed cells of the top, cell area, utilization
     - 68,293, 10,500 um², 62.10%
     - 69,317, 10,632 um², 62.18%
   * - SLVT share of the top's logic cells
     - 30.6%
     - 31.6%
   * - static IR drop of the top, workload at FF
     - 1.62% (12.49 mV)
     - 1.62% (12.49 mV)
   * - workload power at FF, top with tiles and SRAMs
     - 324.04 mW
     - 324.10 mW
   * - wire length, vias
     - 928,206 um, 784,614
     - 937,325 um, 799,800

The worst setup path through the new cells (``make eco-paths``, OpenSTA on the ECO'd
netlist and extraction, the tile through its views) has +36.27 ps at SS, from
``u_collector.u_scores.g_group[0].slice_q[57]`` through the exponent test of lane 1 and
its last gate into the beat multiplexer and ``u_output_skid.u_output.g_group[0].slice_q[35]``::

    3   10.63  112.03  114.40  639.83 v u_collector.u_scores.g_group[0].slice_q[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    3    4.13   45.19   74.92  714.75 v u_collector.u_saturate.u_lane_1_exponent_clear_1/Y (OR4x1_ASAP7_75t_SL)
    8    9.82  104.81   56.07  770.82 ^ u_collector.u_saturate.u_lane_1_exponent_ones_0/Y (NOR2x1_ASAP7_75t_SL)
    1    4.60   87.57   32.21  803.03 v u_collector.u_saturate.u_lane_1_saturated_3/Y (AOI31xp67_ASAP7_75t_SL)
    1    0.58   53.21   35.86  838.89 ^ _071364_/Y (OAI22xp33_ASAP7_75t_SL)
    ...
                                 36.27   slack (MET)

The worst hold through them is +34.77 ps at FF. The top's worst setup (+39.4 ps at SS in
the sign-off) lies elsewhere, as in release 1.2. The worst hold at FF is the same path as
in release 1.2, ``m_axis_tready`` into ``u_output_skid.count[1]``, 0.9 ps shorter: the
router moved the wires of 14 clock nets beside the new cells (the gated clocks of the
score register and the output skid among them), by about a micron each. Nothing needed
repair: no new net broke a slew, capacitance or fanout limit (the sign-off's
``electrical``), and every new path is longer than the one it replaced, so hold only
gained.

5. Proofs and the frozen check
------------------------------

The sign-off of the ECO'd top (so-eco-2) passed every check, 32 of them, with::

    PASS  frozen       6 of 6 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  rtl          7 of 7 items passed, 2525 s
            note: not a full proof: 302 of 48316 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS malva_attn-eco: 32 passed; not applicable: antenna, record

and the frozen check's figures ``cells_added`` 1,024, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 1,864 (goals: 1,024 added,
none removed, moved or resized). It keeps the ports, pin shapes, pin order, outline,
clock tree (cells, places and sinks) and the place of every start cell; fill is not
counted, so no ``except`` entry is needed (so-eco-1 failed on one that matched nothing).

The project's proofs of the ECO'd top (``make VARIANT=eco LEVEL=malva_attn equiv
equiv-final``): the patched RTL against its resynthesized netlist, and that netlist
against the ECO'd netlist with ``scan_en`` at 0, both ``Verdict: EQUIVALENT``, the second
in 28 s. The first resynthesis was flattened, and against it the sign-off's ``equiv``
failed on the fraction bits of the output register (92 of 14,755 registers) and eqcheck
ended INCONCLUSIVE, while the stored entries agreed. The RTL reads past the end of the
skid's three entries there (an x), and synthesis filled that read otherwise once the
saturation was merged into those bits' multiplexers. The resynthesis now keeps
``malva_score_saturate`` whole, as the ECO places it (``tools/README.rst``). The
sign-off's ``rtl`` check compares the ECO'd netlist with the patched RTL directly.

Scan shift passes through all 40 chains of the ECO'd top (4 of the tile), the scan
inputs having stayed on the score register's outputs, and the four-state reset
simulation passes on the patched RTL (1,914 cycles after reset, 144 beats).

6. DRC
------

The sign-off draws 314 of the top's 1,568 windows (about 9.9 um square) for each run.
``scripts/eco_windows.py`` names the windows that the ECO changed, from the cells added
or removed and the wires that differ between release 1.2's final DEF and the ECO'd one,
and the windows that each draw checked. A window's GDS holds every cell that reaches into
it whole and every wire and via that touches it grown by about 0.6 um, so the script puts
each window on the one grid square that every shape of the routing layers (M2 to M9, V1
to V8) reaches to within 1 um. It stops where a window fits no square or more than one,
where two windows of one draw fall on the same square, and where a draw's report does not
show ``drc`` passed on the ECO'd final GDS and DEF (their SHA-256 among the report's
inputs). Given release 1.2's GDS in place of the ECO'd one, and a folder without a
report, it stopped on both. Its first version placed a window by the middle of
its cell layers: on the three first draws it named the same changed windows, but
elsewhere on the die it put windows whose cells reach far out of them, or that hold few
cells, on a neighbour.

The draws are far from independent fifths: 146 windows were in each of the three first
draws, where independent fifths would share about 13, so each new seed adds fewer of the
changed windows. The seeds were therefore chosen by their windows. Probes of seeds 4 to
84 (``signoff run signoff/malva_attn_eco.toml --only drc --seed N -j 1`` with an ``--out``
of their own) were stopped once the windows were cut, about four minutes in and before
any window was checked, and their windows read by the same rule (the first 25 probes by
the first version). A probe is no draw and counts for nothing here. Seed 2 probed gave
the same 314 windows as its draw, so a seed's windows repeat. The seeds whose windows held
the most changed windows not yet drawn were then run to the end, each with its own
``--out`` (``build/drc-eco-N``), at two to six jobs beside each other and beside clean-6::

    seed  folder              jobs  drc   violations  seconds
    4     build/drc-eco-4     2     PASS  0           4,399
    5     build/drc-eco-5     5     PASS  0           1,867
    7     build/drc-eco-7     2     PASS  0           4,523
    9     build/drc-eco-9     6     PASS  0           1,914
    11    build/drc-eco-11    4     PASS  0           2,468
    17    build/drc-eco-17    6     PASS  0           1,582
    18    build/drc-eco-18    6     PASS  0           1,780
    25    build/drc-eco-25    6     PASS  0           1,566
    29    build/drc-eco-29    5     PASS  0           1,848
    37    build/drc-eco-37    5     PASS  0           2,299
    39    build/drc-eco-39    10    PASS  0           1,196
    46    build/drc-eco-46    5     PASS  0           2,225
    51    build/drc-eco-51    3     PASS  0           3,626
    73    build/drc-eco-73    6     PASS  0           1,949
    78    build/drc-eco-78    5     PASS  0           2,064

Every draw passed (``PASS drc``, 3 of 3 items, 0 violations). ``scripts/eco_windows.py``
with all of them wrote ``runs/release_1_3_drc_windows.tsv``, which names the draws that
checked each changed window::

    eco windows: 113 of 1568 windows (9.874 x 9.874 um) changed; 1867 nets rerouted or new; 113 drawn by 18 draws
      build/signoff/malva_attn-eco/drc: 31 of the changed windows
      build/drc-eco-2/drc: 30 of the changed windows
      build/drc-eco-3/drc: 27 of the changed windows
      build/drc-eco-4/drc: 29 of the changed windows
      build/drc-eco-5/drc: 29 of the changed windows
      build/drc-eco-7/drc: 30 of the changed windows
      build/drc-eco-9/drc: 27 of the changed windows
      build/drc-eco-11/drc: 27 of the changed windows
      build/drc-eco-17/drc: 33 of the changed windows
      build/drc-eco-18/drc: 30 of the changed windows
      build/drc-eco-25/drc: 27 of the changed windows
      build/drc-eco-29/drc: 30 of the changed windows
      build/drc-eco-37/drc: 35 of the changed windows
      build/drc-eco-39/drc: 32 of the changed windows
      build/drc-eco-46/drc: 35 of the changed windows
      build/drc-eco-51/drc: 33 of the changed windows
      build/drc-eco-73/drc: 36 of the changed windows
      build/drc-eco-78/drc: 32 of the changed windows
    eco windows: all drawn

All 113 changed windows were drawn clean by at least one draw, the 17 that hold new or
removed cells among them; the other 96 hold moved wires only. The DRC of the ECO is
thereby covered window by window (15 further draws beside the three first).

7. The top's views
------------------

Release 1.2 put 5 ps on every input setup constraint and 7 ps on every input hold
constraint of the top's views. Release 1.3's views (``views/release_1_3``, written with
``VIEW_MARGINS=release_1_3``) put 5 ps only on the setup of ``m_axis_tready`` (4.78 ps
optimistic at TT on the release 1.1 views) and 7 ps only on the hold of ``scan_in`` (6.85
ps at SS), the two classes where optimism was measured. The abstract is the same as
release 1.2's, line for line. The view check of the ECO'd top (eco-own) passes, every
class within 2 ps, the largest difference +0.35 ps (``reset`` hold, within tolerance);
the ``s_axis`` inputs now read 0.13 to 0.18 ps pessimistic for hold, where release 1.2
read 7.1 to 7.2 ps::

    view check of malva_attn: slack through the view and flat, in ps; difference = view - flat, tolerance 2.0 ps
    class           check  corner      view      flat    diff  verdict
    s_axis_in       hold   SS         62.07     62.25   -0.18  pessimistic by 0.18 ps
    m_axis_tready   setup  SS         60.37     62.59   -2.22  pessimistic by 2.22 ps
    scan_in         hold   SS         62.55     62.70   -0.15  pessimistic by 0.15 ps
    s_axis_in       hold   FF         28.07     28.20   -0.13  pessimistic by 0.13 ps
    m_axis_tready   setup  FF        192.38    193.94   -1.56  pessimistic by 1.56 ps
    scan_in         hold   FF         26.83     28.50   -1.67  pessimistic by 1.67 ps
    reset           hold   TT         43.38     43.03   +0.35  within tolerance
    view check PASS malva_attn: 42 rows, largest difference +0.35 ps

The margins that remain are pessimistic by up to 2.22 ps (``m_axis_tready`` setup at SS)
and 1.67 ps (``scan_in`` hold at FF).

8. Failed attempts
------------------

* The saturation at the output register's data input, four trials on global routes:
  setup at SS missed by 83 to 194 ps (section 1).
* A flattened resynthesis of the patched RTL: ``equiv`` and eqcheck failed on the
  output register's don't-care read (section 5).
* so-eco-1: a ``[frozen]`` ``except`` entry for fill that matched no change, and the
  power workload named as ``test=workload``, which is no run of the patched bench (its
  runs carry ``+cases``).
* Holding the clock nets during the ECO's routing, first by the database's dont-touch
  flag on every clock net in both ECO stages and then by ``set_dont_touch`` before
  detailed routing: the same 14 clock nets were rerouted both times, and neither was
  kept.
* The first case left six query rows without an infinity (section 2).
* Placing each DRC window by the middle of its cell layers (the first version of
  ``scripts/eco_windows.py``): right for the changed windows of the three first draws,
  wrong elsewhere on the die (section 6).
* Queueing the further draws by hand: seed 29 was queued twice, and the sign-off refused
  the second run into the same folder (``another run is using``), so the first stood;
  seed 9 was also queued twice, and its second run, started after the first had passed,
  emptied the first's folder, so the second's result is the one recorded. Seed 10 was
  stopped two minutes in, once probe 73 was seen to cover its changed window and one more.

9. Clean checkout, CI and hand-off
----------------------------------

clean-6 ran the whole sign-off of release 1.3 as a new user would: a clean clone of
commit 0930c2e, empty build and home folders, and ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It rebuilt both levels of release 1.2, signed
off the tile and release 1.2's top with ``--release``, ran the project's checks and the
targets on release 1.2's top, applied the patch and the ECO, signed off the ECO'd top
with ``--release``, ran ``make eco-own`` and ``make targets-eco``. make returned 0 after
6,176 s, with DRC draws and window probes of section 6 running on the same machine.
Its verdicts::

    SIGNOFF PASS malva_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS malva_attn: 32 passed; not applicable: frozen, antenna
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run
    SIGNOFF PASS malva_attn-eco: 33 passed; not applicable: antenna
    eco bench: PASS (0 failures)
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run

The project's checks gave on release 1.2's top scan shift 4 of 4 (tile) and 40 of 40,
flat setup +16.1 ps, hold +21.0 ps at SS and +7.4 ps at FF, skew 83.1 and 43.9 ps, view
checks +0.39 ps (tile) and +0.03 ps (top) at most, and the reset simulation; on the ECO'd
top scan shift 40 of 40, the same flat setup and hold, skew 83.1 and 44.6 ps, view checks
+0.35 ps (top) and +0.41 ps (tile inside it), the reset simulation and the eco bench
(the new case fails on release 1.2's netlist and passes on the ECO'd one; the eleven
other runs equal). The final DEF and GDS of the tile, of release 1.2's top and of the
ECO'd top, and the ECO'd top's SPEF, are byte for byte those of the work area, so the DRC
draws of section 6 hold for clean-6's GDS. The ``rtl`` check left 95 of 20,648 compare
points of the tile, 307 of 48,316 of release 1.2's top and 302 of the ECO'd top to
random cycles.

clean-5 was run in a clean clone of commit eff95e5 with empty build and home folders.
It rebuilt both levels of release 1.2 byte for byte as clean-4 did (final DEF and GDS of
the tile and the top) and the ECO'd top byte for byte as the work area did (final DEF,
GDS and resynthesized netlist), so the DRC draws of section 6 hold for its GDS. The
whole ``make signoff`` (about two hours on this machine, release 1.2's top included)
did not fit the time left, so clean-5 ran its release 1.3 part: the tile's sign-off with
``--release``, ``make eco``, the ECO'd top's sign-off with ``--release``, ``make eco-own``
and ``make targets-eco``. Release 1.2's top, rebuilt to the same bytes, was signed off
with ``--release`` in clean-4. Results::

    SIGNOFF PASS malva_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF FAIL malva_attn-eco (not signed off): 31 passed; failed: levels, record; not applicable: antenna

To fit the time, the ECO'd top's run was started beside the tile's, and so found no
verdict and no power of the tile: ``levels`` failed (``fail malva_tile: no run of its own
has judged this GDS``) and ``record`` on ``power_mw`` (148.07 mW against the recorded
324.1 mW, the tiles' share missing; the IR drop read 1.16%). ``make signoff`` runs the
tile's sign-off first for this reason. The ECO'd top's run was then repeated in clean-5
with the tile's verdict in place (clean-5b), at 15 jobs: ``SIGNOFF PASS malva_attn-eco: 33
passed; not applicable: antenna``, the lock, levels and record checks among them. ``make eco-own`` passed in clean-5
(scan shift 40 of 40, flat setup +16.1 ps, flat hold +21.0 ps at SS and +7.4 ps at FF,
skew 83.1 and 44.6 ps, view checks +0.35 and +0.41 ps at most, reset simulation, eco
bench), and ``make targets-eco`` passed 12 of 12.

ci-5 (``.ci/run``, commit eff95e5, empty home folder) passed in 1,002 s, 17 minutes,
with the ECO's function checks beside the flows, while a DRC draw of the ECO'd top
(drc-eco-3) ran on the same machine. Every proof of the run was ``Verdict: EQUIVALENT``: the tile's last
netlist, the top's two, and the ECO'd top's two (patched RTL to resynthesized netlist,
resynthesized to ECO'd netlist). A first attempt at commit 7b38d42 stopped when the
ECO's proof of the last netlist started before the resynthesis that it reads (fixed in
eff95e5).

handoff-eco wrote release 1.3's GDS, LEF, Liberty of SS, TT and FF, netlist, SPEF and
the constraints of both modes to ``build/handoff/malva_attn_eco``. Its GDS is the ECO'd
top's (same bytes), its LEF equals release 1.2's committed abstract line for line after
the first line, and its Liberty files equal ``views/release_1_3``. The stand-alone
constraints time the hand-off netlist as the flow's do (``handoff timing PASS`` in both
modes at SS and FF), and the view check on the handed-off views passed (+0.35 ps at
most).

10. The ``rtl`` check's figure
------------------------------

The number of compare points that the sign-off's ``rtl`` check leaves to random cycles
changes between runs of the same netlist. Over the runs that the records name, the top
gave 528 (attn-5), 301 (attn-7), 307 (attn-10, clean-4, clean-6), 533 (a clean build of
commit 0446486 reported with issue 18) and 302 for the ECO'd top (so-eco-1, so-eco-2,
clean-5b, clean-6). so-eco-2
left 135 product registers of ``u_scale_rotate.u_scale``, 91 of ``u_rotate``, 54 of
``u_gain`` and 22 of ``u_row_stats.u_rsqrt.u_correction``; clean-4 left 135, 94, 55 and
23 of the same. The tile gave 95 of 20,648 in clean-4, in that clean build and in clean-6, 48 and 47
of the ``u_dot8.u_stage1`` registers of its two rows.
