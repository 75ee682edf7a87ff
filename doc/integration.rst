Integration notes
=================

Malva-ATTN is delivered as the hard macro ``malva_attn``, one for each attention core, 32
on the chip. It sits between the projection engine on its west edge and softmax on its
east edge. This document gives what the chip needs to place, connect, time and test it.
The behaviour at the ports is specified in the interface document.

Views
-----

``make LEVEL=malva_attn handoff`` (and ``LEVEL=malva_tile`` for the tile) collects the
views of a level in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout, kit cells and SRAM macros as instances, tiles as their own GDS
   * - ``LEVEL.lef``
     - abstract with pins on their edges and obstructions on every signal layer
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written with one corner loaded and without a driving cell on
       the clock port
   * - ``LEVEL.v``
     - netlist without fill, tap and decap cells
   * - ``final.spef``
     - parasitics extracted from the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes

The SRAM macros are the kit's fakeram_256x128 and fakeram7_64x256. Their timing views are
typical only, so every figure that depends on them is an estimate.

Outline, pins and layers
------------------------

The top is 568.08 by 278.91 um. The stream input, ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` are on the west edge; the score stream, ``scan_out`` and ``m_axis_tready`` are
on the east edge. No signal pin is on the north or south edge. Signal pins are on M4 and
M5. The block uses M1 to M7 for signals, so chip routing may cross it on M8 and M9 only
where the block's own straps leave room, and on no signal layer.

Power
-----

VDD and VSS reach the block on M9 straps (1.6 um at a 25 um pitch) over M8 straps (1.6 um
at 10.8 um). The grid is designed for bumps of each rail 50 um apart along the straps.
The static IR-drop budget of the block is 2.0% at the top and 1.0% inside each tile, of
the specification's 3% in all, and the chip's own drop comes on top of it.

Clock and reset
---------------

``clk`` is the only functional clock, 740 ps. Port budgets count from the mean clock
arrival at the port registers, and the timing views carry the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``s_axis_*``, ``rst_n``
     - input delay 330 ps
     - 4.0 ns
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - output delay 300 ps
     - 4.0 ns
   * - ``m_axis_tready``
     - input delay 370 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - not used (``scan_en`` held at 0)
     - 4.0 ns

Inputs are budgeted for a BUFx4 driver and outputs for a 10 fF load. ``rst_n`` is
synchronous and active low, must stay low for at least 4 cycles, and ``s_axis_tready``
rises ``READY_AFTER_RESET`` (3) cycles after it is released. The testbench uses resets of
4 and 12 cycles.

Flow control
------------

``m_axis_tready`` pops a 4-entry output skid directly and is also registered at the east
pins as the source of the block's stall, so softmax's four credits match the skid.
Softmax may hold ``m_axis_tready`` low until it sees ``m_axis_tvalid``. On the input side
``s_axis_tready`` comes from a register behind a 2-entry skid.

Scan
----

Scan shift runs at 100 MHz with ``scan_en`` high. There are 40 chains: ``scan_in[4t+j]`` to
``scan_out[4t+j]`` through chain ``j`` of tile ``t`` (1,713 to 1,716 flops), and
``scan_in[32+i]`` to ``scan_out[32+i]`` through the top's own logic (about 1,845 flops).
Chains use SDFH flops, whose output is inverted, so a chain inverts when it holds an odd
number of inverting stages; the scan shift simulation reports each chain's length and
parity. Every clock gate is transparent while ``scan_en`` is high.
