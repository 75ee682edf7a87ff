Top, first placement
====================

The top's own logic was synthesized at 59,319 cells (14,755 registers, 8,322 um²), with
the tiles and SRAMs as macros. The outline follows from 62% utilization of placed cells
and macros, grown in height until the middle band holds the two stacked 64x256 macros
with a 12 um channel (557.82 by 278.91 um, see the plan). Timing was read after each
change at global placement and after stitching, with ideal clocks.

.. list-table:: WNS and TNS at SS after stitching
   :header-rows: 1

   * - change
     - WNS (ps)
     - TNS (ps)
   * - first scripts, temporary abstract of the placed tile
     - -124
     - -9,578
   * - buffer on each scan link over 25 um (a 153 um link loaded a rotate product flop)
     - -117
     - -4,149
   * - placement regions for the west and east strips, flops only
     - -412
     - not read
   * - regions with the logic that only their flops feed
     - -1.5
     - not read
   * - the routed tile's views in place of the temporary abstract
     - -62.5 (scan ports), -44 inside
     - -1,953
   * - timing-driven global placement, 20 ps setup margin
     - -56.5 (scan ports), -21 inside
     - -648
   * - no setup check on the scan ports in the func mode
     - +25.5
     - 0

The scan paths decided the last step, mostly through synthesis. A tile's chain output
runs to its ``scan_out`` pin at the east edge, and the chain inputs come from the west
pins, up to 440 um away against a 330 ps budget. Synthesis treated that far-missed path
as the clock's latest (``u_tile_0/scan_out[2] -> scan_out[2]``) and relaxed the whole
clock. In the func mode ``scan_en`` is held at 0, so no flop takes a scan input and the
ports carry no data; their setup is timed in the shift mode, and their hold stays timed
in both. With that exception synthesis met the clock and the placement closed.

The risks named in the plan had margin at placement: broadcast into the tiles +64 ps,
stall into the tiles +78 ps, ``m_axis_tready`` into the output skid +85 ps, SRAM read
data +120 ps, tile scores into the collector +171 ps. The closest paths are RTL stages of
490 to 545 ps of logic: the FP32 add in row statistics (+25.5 ps), the rotate product
(+43 ps) and the per-beat add of row statistics (+45 ps).

The placed top holds 74,040 standard cells, of which about 14,200 are repair buffers
(``scan_en`` tree, tile score wires to the collector, SRAM read data). The early sign-off
on the placed DEF passed lock, taps, sdc, constrained and exceptions. Not run at this
stage: clock tree, hold repair, routing, and the IR drop, which an estimate with default
activity put at 6.3% before the workload's activity was known.
