Key-rate measure of the testbench
=================================

This record covers the change of the testbench's key-rate measure, the runs that restated
every key-rate figure of releases 1.2 and 1.3 with it, and the sign-off that followed.
The runs are listed in ``README.rst`` of this folder.

1. The rule and the old measure
-------------------------------

The key rate is 16 cycles for every key scored, over the cycles that those keys take
(interface, Latency and rate), so it cannot exceed 100%. The specification's goal for
the loaded window is at least 97% (``bench_key_rate_pct``, min 97, in the top's locked
limits).

Rates taken by period (the two scheduler orders of ``+test=schedule``) run from the first
score to the first score of the key block that opens the next period, and were right.
Every other rate (``+test=workload`` and the window case of ``+test=window`` and
``+test=schedule``) divided ``16 N``, for ``N`` keys scored, by ``last - first + 1``,
where ``first`` is the first beat of the first key and ``last`` the last beat of the last
key. At the full rate that span is ``16 (N - 1) + 2R`` cycles, 12 cycles short of ``N``
key intervals at ``R = 2``: the workload's 256 keys, one every 16 cycles, read
``4,096 / 4,084 = 100.29%``, and the goal of 97% would have passed a true rate of about
96.8%.

2. The change
-------------

The testbench in the locked limits (``tb/malva_attn_tb.sv``) now counts, for a rate that
is not taken by period, the ``N - 1`` keys ahead of the last one over the cycles from the
first score to the first beat of the last key, which is exact for any spacing of the
keys. The project copies it from the lock as the other locked files (commit 5b7a253;
``signoff lock`` passes). The release 1.3 patch still applies to it, its testbench hunk
one line further down; only the context of its hunk in ``tests/cases/README.rst``
changed, with the sentence there that says over which cycles the window case's rate is
taken.

3. Figures on the RTL of both releases (run rate-1)
---------------------------------------------------

Run rate-1 is the sign-off's ``bench`` group with ``--record`` on each configuration
(``signoff run signoff/NAME.toml -j 6 --only bench --record --out build/rec-NAME``: all 15
items pass on release 1.2's top and on the ECO'd top, whose bench is the patched RTL with
the ECO's cases; the tile's bench is the top's testbench, 13 figures), and
``+test=window`` on the bench binaries that those runs built (seed 1, ``period_ns`` 0.74),
which the sign-off does not run. Releases 1.2 and 1.3 give equal figures:

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - old measure
     - release 1.2
     - release 1.3
   * - ``+test=workload``
     - ``key_rate_pct``, 256 keys one every 16 cycles
     - 100.29
     - 100.00
     - 100.00
   * - ``+test=window``
     - ``window_key_rate_pct``, a key every 56.4 cycles
     - 28.80
     - 28.39
     - 28.39
   * - ``+test=schedule``
     - ``window_key_rate_pct``
     - 28.80
     - 28.39
     - 28.39
   * - ``+test=schedule``
     - ``load_order_key_rate_pct``, by period
     - 88.66
     - 88.66
     - 88.66
   * - ``+test=schedule``
     - ``halves_order_key_rate_pct``, by period
     - 100.00
     - 100.00
     - 100.00

Every other figure of the bench (latency 39 cycles, 5,633 cycles of ``workload``, the
back-pressure runs' latencies and skid peaks, 812 score beats compared, none lost or
repeated) is unchanged. The ``--record`` runs wrote the new figures to
``runs/signoff.csv`` for all three configurations (commits 5b7a253, ea4a311).

4. Sign-off of every configuration (run clean-7)
------------------------------------------------

Run clean-7 is a clean clone of commit ea4a311 (the testbench from the lock and the
renewed record) with empty build and home folders, in which ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` returned 0 in 6,645 s (largest process 16.2 GiB)::

    SIGNOFF PASS malva_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS malva_attn: 32 passed; not applicable: frozen, antenna
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run
    eco bench: PASS (0 failures)
    SIGNOFF PASS malva_attn-eco: 33 passed; not applicable: antenna
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run

The ``record`` check passed in each run (27 items at the tile, 29 at each top), and every
figure of ``runs/signoff.csv`` equals the run's own to the six digits kept there. The
target checks read the key rate from the sign-off's bench:
``PASS key_rate_pct: 100, the lowest of 1 runs, against at least 97``.

Apart from the key rates, every figure of the README's targets table came out as in
clean-6: setup, hold and skew of the sign-off and of flat timing, the view checks
(largest difference +0.39 ps tile, +0.03 ps release 1.2's top, +0.35 ps the ECO'd top,
+0.41 ps the tile inside it), scan shift 4/4 (tile) and 40/40 (both tops), the reset simulation of
both tops, utilization, SLVT share, IR drop, power, cells, the ECO's 1,024 added cells
with none moved, removed or resized, mutants (top 28 of 30 and 18 of 20, tile 28 and 15,
with the survivors listed in the README) and the ``rtl`` check's random compare points
(tile 95 of 20,648, top 307 and ECO'd top 302 of 48,316). The Liberty and LEF of all
three layouts equal the committed views (``views/`` for release 1.2,
``views/release_1_3`` for the ECO'd top) line for line below their first line. The
final files of clean-6 are not on the machine that ran clean-7, so its DEF and GDS were
not compared with them byte for byte; the layout's sources did not change between the
two runs. SHA-256 of clean-7's final files, for later comparison::

    c00ec33320731dd56761e49151aea81b1e623cfdf1e8797e107d29309f8bf3b7  malva_tile/final.gds
    aa74bce0b546adf43a957bb8b35f450bcbfddfd73ab40d41705baab116864cbb  malva_tile/final.def
    32eb487a30ebe97ec9a76f9e59a385ee97502bf011f402e65d8e114f1e203ad8  malva_attn/final.gds
    868dfbf5cd5eb6180e911fc7fd9f5d617e5cab6c54ac487cb561a81af6b5b635  malva_attn/final.def
    7aa3a8dbc13b3a5440e7e815a3ee0b543bc6a0762c32c67587ccfb443920df45  malva_attn_eco/final.gds
    2240d601a49beeecc1fcafcf6edd01f5f366a3c5bb3d12721e8e9be3371e320a  malva_attn_eco/final.def
    16a414798c5a923f03525fcae8e2a8254b2b18b19fc12733f9c47890dc152c00  malva_attn_eco/final.spef

The further DRC draws of the ECO'd top (drc-eco-2, drc-eco-3, drc-eco-N in
``release_1_3.rst``) were of the GDS built at commit 0930c2e and were not repeated on
clean-7's GDS; clean-7 drew the default windows of each level (tile 36 of 88, tops 314 of
1,568), all clean.

``make eco-bench`` in clean-7 ran the testbench on the netlists of both tops with the new
measure; the figures of both are equal, and the key rates read as on the RTL::

    run                            1.2   1.3  figures
    test=workload                 pass  pass  equal: key_rate_pct=100.00 key_latency_cycles=39 stall_cycles=0 cycles=5633
    test=schedule                 pass  pass  equal: window_key_rate_pct=28.39 load_order_key_rate_pct=88.66 halves_order_key_rate_pct=100.00 stall_cycles=0 cycles=26162
    case on release 1.2: failed, 4 error lines, 0 outside the saturate phase
    eco bench: PASS (0 failures)

The other ten runs of that table print the figures of ``release_1_3.rst``, section 2.

5. CI
-----

Run ci-6 is ``.ci/run`` in a clean clone of commit 6d059cb with an empty home folder: it
passed in 931 s, with the function checks of the three configurations on the testbench
as it now is and five equivalence proofs ``EQUIVALENT``.
