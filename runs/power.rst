Power and static IR drop at FF
==============================

Both levels are analysed at FF (0.77 V) on the routed layouts of runs tile-7 and attn-9
(commit d58cb66), from the sign-off's own database,
FF parasitics and workload activity of each run. The top counts every tile at the power
of the tile's own run with the same activity, and every SRAM at its Liberty power plus
the power booked for it (3 mW for each ``fakeram_256x128``, 2 mW for each
``fakeram7_64x256``). ``make power-record`` (``scripts/power_record.py`` and
``scripts/power_ir.tcl``) makes every figure below in one command, with the inputs in
``POWER_ATTN_RUN``, ``POWER_TILE_RUN`` and ``POWER_TILE_LIB``, and writes the tables to
``build/power/record.rst``. It took 12 minutes on 4 threads, and 14 beside a sign-off
run for release 1.1.

Activity and corner
-------------------

The specification takes the power for IR drop from the sustained workload, because a
default toggle rate overstates an array that idles on stalls. A vectorless estimate lets
every net toggle at one fixed rate and so charges idle cycles and zero operands as if they
switched, while activity recorded in simulation brings the figure back to what the logic
does ("Power estimation with SAIF activity", sections 1 and 2). The workload activity is
the sign-off's annotation of the bench ``workload``, set pin by pin with
``set_power_activity -pins`` and ``-input_ports``. Every pin of both levels gets an
entry (the script counts no pin without activity), though OpenSTA's annotation report
still counts 69 pins of the tile and 171 of the top as unannotated; those were not
traced.

The default case uses OpenSTA's own default rate, 0.1 transitions a cycle with a duty of
0.5, which is what OpenSTA gives an input that has no activity. It is set on every pin
outside the clock network with ``set_power_activity -global -activity 0.1 -duty 0.5``.
Clock pins then toggle twice a cycle whether their gate is open or not, and pins held by
the case analysis of ``scan_en`` do not toggle. The 12.5% of the vectorless estimate in
the first reference would raise the data part of the default figures by a quarter. It was
not run.

IR drop takes the pessimistic corner, high voltage and temperature with Cworst, while a
power estimate for the product takes the typical one ("Which corner for power analysis",
summary). The kit's FF corner has the high voltage but is characterised at 0 C, and the
sign-off extracts one set of parasitics for all corners, so neither the temperature nor
Cworst is covered here. Leakage is 2.22 mW of the top's own cells and SRAMs, 2.06 mW of
it in the SRAMs, whose views are typical only, and 0.05 mW in each tile.

Results
-------

.. list-table:: Power at FF (mW)
   :header-rows: 1

   * - part
     - tile, workload
     - tile, default
     - top, workload
     - top, default
   * - standard cells, internal
     - 13.45
     - 22.10
     - 22.82
     - 49.60
   * - standard cells, switching
     - 8.50
     - 9.87
     - 19.45
     - 23.98
   * - standard cells, leakage
     - 0.05
     - 0.05
     - 0.16
     - 0.13
   * - SRAMs from Liberty, internal
     - 0.00
     - 0.00
     - 58.28
     - 58.22
   * - SRAMs from Liberty, switching
     - 0.00
     - 0.00
     - 1.23
     - 0.84
   * - SRAMs from Liberty, leakage
     - 0.00
     - 0.00
     - 2.06
     - 2.06
   * - SRAMs, booked
     - 0.00
     - 0.00
     - 44.00
     - 44.00
   * - tiles
     - 0.00
     - 0.00
     - 176.03
     - 256.13
   * - total
     - 22.00
     - 32.02
     - 324.04
     - 434.97

.. list-table:: Static IR drop at FF (% of 0.77 V)
   :header-rows: 1

   * - level, activity
     - power (mW)
     - VDD drop (%)
     - VSS drop (%)
     - sign-off (%)
   * - tile, workload
     - 22.00
     - 0.34
     - 0.36
     - 0.36
   * - tile, default
     - 32.02
     - 1.07
     - 1.09
     - not run
   * - top, workload
     - 324.04
     - 1.40
     - 1.62
     - 1.62
   * - top, default
     - 434.97
     - 2.02
     - 2.35
     - not run

On the workload the two levels drop 1.98% together (0.36% and 1.62%), as in the
sign-off, against 3% in the specification. The default rate adds 34% to the top's power
(324.04 to 434.97 mW): the top's own cells go from 42.43 to 73.71 mW, most of it internal
power of the registers, whose clock pins then toggle every cycle, gated or not, and each
tile from 22.00 to 32.02 mW. The drops would add to 3.44%, with the top over its 2.0%
share. The worst points of the top on the workload are the current points of the tiles
(VSS 12.5 mV at ``u_tile_6``, VDD 10.8 mV at ``u_tile_1``); the pin channels of the SRAM
field read 9.0 mV at most (``runs/release_1_1.rst``).

::

    Net              : VSS
    Supply voltage   : 0.00e+00 V
    Worstcase voltage: 1.25e-02 V
    Average IR drop  : 2.54e-03 V
    Worstcase IR drop: 1.25e-02 V
    Percentage drop  : 1.62 %
    malva_attn: workload power 324.04 mW, sign-off 324.04 mW; IR drop 1.618%, sign-off 1.622%

Release 1.0 (runs tile-6 and attn-7, commit f5593e2) read 22.03 and 322.25 mW on the
workload and 0.50% and 1.85% of drop (the sign-off's figures), with the worst point of the top in the first north
pin channel (14.2 mV on VDD), which the bump rows and the macro field of release 1.1
removed.

Static analysis
---------------

``analyze_power_grid`` runs in the same session as the power, so every cell takes its
current from OpenSTA. The top's supply points are the 275 VDD and 275 VSS points of
``power.sources`` in ``signoff/malva_attn.toml``, each a 1.6 um square on its M9 strap in
a voltage source file. The tile is fed at its own M6 pins. M1 to M7 and the vias take the
kit's ``setRC.tcl``, and M8 and M9, which the kit leaves without resistance, take M7's
0.401 ohm per square as in the sign-off. The layout flow's own settings give M8 and M9
0.336 and 0.356 ohm per square; the drop was not run with those.

On the layout of attn-5 the first run of the top read 2.17% on VDD and 1.87% on VSS,
with the worst point at the
north edge between the SRAM banks ``u_bank_a_2`` and ``u_bank_a_3``. Its power was also
5.3 mW short of the sign-off's. Three causes were found and fixed:

* The workload defined the clock, so OpenSTA's activity search started only from the data
  inputs and left the registers that no input reaches, and everything they drive, at no
  activity. The clock is now removed for the workload, whose file covers the clock pins.
* OpenSTA carries no activity over the clock-to-output arc of a cell without registers, so
  the nets driven by the SRAM read data and the tile scores switched at no power. For the
  workload the script reads copies of the SRAM and tile views, made in the output folder,
  in which that arc is combinational. The default case keeps the views as they are, since
  its clock would pass through such arcs into the data paths.
* A power set with ``set_pdnsim_inst_power`` is added to what Liberty gives the instance,
  not put in its place, so each SRAM drew its Liberty power twice. Only the booked part
  and the tile's own power are now set. The analyser's own ``Total power`` line therefore
  reads 261 mW for the top of attn-7, though the currents carry 322.25 mW.

.. list-table::
   :header-rows: 1

   * - top, workload
     - first run
     - fixed
     - sign-off
   * - standard cells (mW)
     - 41.34
     - 46.69
     - 46.69
   * - SRAMs from Liberty (mW)
     - 60.34
     - 61.23
     - 61.23
   * - VDD drop (%)
     - 2.17
     - 1.60
     - 1.62
   * - VSS drop (%)
     - 1.87
     - 1.59
     - 1.61

On attn-5 the fixed script read 1.60% against the sign-off's 1.62%, on attn-9 1.618%
against 1.622%, and on attn-7 1.838%
against 1.846%. What is left comes from the supply points: the source file maps each
point onto the nodes of the M9 strap under it, where the sign-off has one terminal at
each point. On attn-5, with the sign-off's own instance powers set on the bare database,
the same source file gave 1.60% as well.

Not checked
-----------

The workload activity comes from a simulation without cell delays, so glitch power is left
out. The tile views give their outputs no supply voltage, so the top's 552 nets driven by
tile outputs switch at no power in both cases; their 0.81 pF (counted on attn-5) at the workload's rates makes
about 0.1 mW. Electromigration, dynamic drop, a hot corner and Cworst were not run.
