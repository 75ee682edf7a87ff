Malva-ATTN design plan
======================

Malva-ATTN is the query-key normalization and attention-score front end of one attention
core. Each BF16 row is normalized by its root mean square, multiplied by a per-head gain
and rotated by its position. Every key is then scored against ``8R`` stationary query
rows, and the FP32 scores leave for the softmax unit. The block is an ASAP7 hard macro
timed at 740 ps (1.35 GHz) at the SS corner, 0.63 V and 100 C. Ports, packets and the
behaviour seen at the ports are in the interface document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``malva_attn``
     - parser, row statistics, operand buffer, scale-and-rotate, broadcast, score
       collector, 16 SRAM macros, 8 instances of ``malva_tile``
   * - ``malva_tile``
     - ``R`` row units, each with one query row in registers

``ROWS`` (``R``) is set in ``malva_pkg``, which both levels import, and is never
overridden at an instance. The tile is hardened once and placed eight times.

Arithmetic
----------

The reference model in ``model/`` is bit-exact to this section.

Number formats and special values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BF16 has 1 sign, 8 exponent and 7 fraction bits, FP32 1, 8 and 23. A value whose
exponent field is 0 is taken as zero (flush to zero on input). Every zero that an
operation produces is +0. A value whose exponent field is all ones (infinity or NaN) is
non-finite. Any operation with a non-finite operand gives the canonical NaN (BF16
``0x7FC0``, FP32 ``0x7FC00000``). A finite result is rounded to nearest, ties to even.
A rounded result whose exponent exceeds the format's largest is an infinity of the
result's sign; one whose biased exponent falls below 1 is +0. An infinity made by
overflow is non-finite for the next operation.

Below, a normal BF16 value has the integer significand ``M`` (8 bits, ``128 <= M < 256``)
and biased exponent ``E``, so its value is ``M * 2^(E-134)``.

Group dot product
~~~~~~~~~~~~~~~~~

A group is eight products ``a_l * b_l`` of BF16 values. The group gives NaN if any of
its sixteen operands is non-finite, and +0 if every product has a zero operand. Each
other product is exact: ``P_l = M_a * M_b`` (16 bits) with exponent ``e_l = E_a + E_b``.
With ``emax`` the largest ``e_l`` of the nonzero products, each product is aligned and
truncated to a width of 24 bits::

    v_l = floor(P_l * 2^8 / 2^(emax - e_l))      (0 when a factor is zero)

The signed ``v_l`` are summed exactly to ``S``, whose value is ``S * 2^(emax - 276)``.
That value is rounded once to FP32 (a zero ``S`` gives +0).

Row statistics
~~~~~~~~~~~~~~

The sum of squares of a row uses the group rule with ``a_l = b_l = x``: chunk ``c``
(elements ``8c`` to ``8c+7``) gives ``g_c``. The sixteen ``g_c`` are added in the
pairwise tree below. The mean square is ``ms = (sum * 2^-7) + eps``: the scaling lowers
the exponent of a finite sum by 7 (a biased exponent below 1 gives +0), and an infinite
sum gives NaN; the add is the FP32 add below, with ``eps`` the epsilon of the row's head.

The reciprocal square root ``r`` of ``ms`` is special when ``ms`` is not a positive
normal value (zero, negative or non-finite). Otherwise, with biased exponent ``E``,
fraction ``f`` (23 bits) and ``u = E - 127``::

    odd  = u mod 2,  k = floor(u / 2)
    A    = (2^23 + f) * 2^odd                     a = A * 2^-23, in [1, 4)
    i    = f >> 17                                 six bits
    C    = odd ? 516 + 8i : 258 + 4i               midpoint of the seed interval, in 2^-8
    y0   = (isqrt(floor(2^30 / C)) + 1) >> 1       10 bits, 513 to 1020
    t    = (A * y0 * y0) >> 13                      a * y0^2 in 2^-30
    p    = y0 * (3 * 2^30 - t)                      2 * y1 in 2^-40
    if p >= 2^41:  R = p >> 26,  re = -k
    else:          R = p >> 25,  re = -1 - k

``isqrt`` is the integer square root (floor), and ``r = R * 2^(re - 15)``. ``R`` has its
leading one in bit 15 except near the top of the last odd seed interval: for an odd
``u`` and ``f >= 0x7FFF41`` the Newton step lands just below 0.5, ``p`` is below ``2^40``
and ``R = 0x7FFF``. Scaling takes ``R`` as it is, so it must not assume bit 15.

Scaling, gain and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every element of a row is scaled, ``x * r``, then multiplied by its gain, ``y * g``, and
then each pair is rotated. Each step rounds to BF16.

* Scaling: the exact product ``M_x * R`` (24 bits) is rounded to BF16. A special ``r``
  makes every element of the row NaN, zeros included. A zero ``x`` gives +0.
* Gain: the exact product ``M_y * M_g`` is rounded to BF16.
* Rotation: with ``a``, ``b`` elements ``2i`` and ``2i+1`` and ``(c, s)`` pair ``i`` of the
  row's slot, the outputs are ``a*c - b*s`` and ``a*s + b*c``. Each is the exact sum of the
  two exact products, rounded once to BF16. Both are NaN if any of ``a, b, c, s`` is
  non-finite.

Score
~~~~~

Chunk ``c`` of a key and of a query row give the group sum ``g_c`` by the group rule. The
sixteen sums are added in FP32 as ``((g0+g1)+(g2+g3))+((g4+g5)+(g6+g7))`` and so on, in
four levels. The score carries no ``1/sqrt(128)`` factor, which software folds into the
key gains.

An infinity made inside the tree is non-finite for the next add, so it becomes NaN, and
an infinity reaches the score only from the last add. From release 1.3 such a score is
replaced by the largest finite FP32 value of its sign (exponent ``0xFE``, fraction all
ones) before it leaves. The collector applies the rule between its score register and the
beat multiplexer, so the output skid holds the replaced values. NaN and finite scores pass
unchanged.

FP32 add
~~~~~~~~

Both operands are flushed to zero if subnormal. The exact sum is rounded once to FP32.

Memories
--------

.. list-table::
   :header-rows: 1

   * - unit
     - macro
     - count
     - word layout
   * - operand bank A, B
     - fakeram_256x128
     - 4 + 4
     - key ``k``, chunk ``c`` in macro ``c mod 4``, address ``4k + c/4``
   * - query block
     - fakeram7_64x256
     - 2
     - query ``q``, beat ``b`` in macro ``q/8``, address ``8(q mod 8) + b``
   * - query and key gains
     - fakeram7_64x256
     - 1 + 1
     - head ``h``, dimensions ``16w`` to ``16w+15`` at address ``8h + w``
   * - rotation table
     - fakeram_256x128
     - 4
     - slot ``s``, chunk ``c`` in macro ``2(s/32) + (c mod 2)``, address ``8(s mod 32) + c/2``

A chunk is eight elements, 128 bits, element ``8c+l`` of the row in bits ``16l+15:16l``.
A rotation chunk ``c`` holds pairs ``4c`` to ``4c+3``. Every macro is single port and sits
behind ``malva_sram_256x128`` or ``malva_sram_64x256``. The project's own simulation
models in ``sim/`` overwrite on a write and give unknown read data in a cycle that
follows no read, and serve RTL and netlist simulation alike.

A macro's read data is valid only in the cycle after the read. It is therefore
registered in that cycle whether or not the pipeline is stalled, and a macro is read
again only in a later enabled cycle, after its data has moved on.

* Operand and query reads land in two capture registers, one for even and one for odd
  chunks, so the scale multiplier sees a two-way select. A capture register is loaded
  again two enabled cycles later at the earliest, after its chunk has entered the scale
  stage. The upper half of a query word waits in a staging register until its lower half
  has been used, and then moves into the odd capture register.
* Each gain macro has two output registers used in turn, because a word serves two
  chunks. Each rotation macro has one. Gains and rotations are read early enough to
  reach the datapath straight from these registers.

A stall that lands between the two halves of a 64x256 word therefore never loses the
waiting half.

Pipeline and latency
--------------------

.. list-table:: Key latency after the read of chunk 15
   :header-rows: 1

   * - stage
     - cycles
   * - macro read into its output register
     - 1
   * - scale (2), gain (2), rotate and round (3)
     - 7
   * - broadcast launch register to tile input register
     - 1
   * - group dot product
     - 4
   * - pairwise tree tail, four FP32 adds of two cycles
     - 8
   * - tile score register to collector register
     - 1
   * - collector into the output skid
     - 1
   * - first beat on ``m_axis``
     - 1

Chunk 15 is read 15 cycles after chunk 0, so the key latency is 15 + 24 = 39 cycles
against the specification's 46. The tile's score register follows the tile input
register holding chunk 15 by ``TILE_LATENCY`` (12) enabled cycles.

Stall
-----

``m_axis_tready || !m_axis_tvalid`` is registered at the east pins. In the next cycle the
registered value is captured by the stall registers, one in each top region and one in
each tile at its ``stall`` pin. In the cycle after that, every register enable, SRAM enable
and clock-gate enable in the block holds. The block advances in lockstep, and the only
elastic storage is the 2-entry input skid at the west pins and the 4-entry output skid.
The output skid pops on ``m_axis_tvalid && m_axis_tready`` and is pushed only while the
stall registers allow. An assertion checks that it is never pushed while full.

Reset
-----

``rst_n`` is registered at the west pins and reaches every register through pipelined
reset registers, so reset is one domain. Reset has priority over the stall in every
register enable and clock-gate enable, so a clock gate never blocks the clearing edge.

Clocking, scan and clock gating
-------------------------------

``clk`` is the only clock. Two modes are timed:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
     - port budgets
   * - ``func``
     - 740 ps
     - 0 by case analysis
     - west inputs 330 ps, east outputs 300 ps, ``m_axis_tready`` 370 ps
   * - ``shift``
     - 10 ns
     - free
     - scan ports 4.0 ns

Both are timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 25 ps of
setup and 8 ps of hold uncertainty and 5% OCV on cells and nets. The SRAM views are
typical only, so they carry a 10% derate. Port budgets count from the mean clock arrival
at the port registers.

The top's clock tree starts at the west pin and balances the top's registers against
the tiles' insertion delay taken from their timing views. SRAM clock pins hang on the
register tree up to 60 ps early, which helps both the 50 ps hold on their inputs and
the read path. Skew across the hierarchy is measured flat, SRAM clock pins included,
against 120 ps.

Every clock gate is a ``malva_clock_gate`` (the kit's ICG, test enable on ``scan_en``)
and gates at most 64 registers, so an enable sees only a small early-clock penalty.
``malva_gated_reg`` places one gate for every 64 bits of a register. Every register is a
scan flop (SDFH, whose chains invert), and none has an asynchronous reset. Chains hold at
most 2,500 flops, start at the west edge and end at the east edge. Each tile has four
chains, each through its own top port, and the top has eight chains of its own, so
``scan_in`` and ``scan_out`` are 40 bits wide.

Size
----

The first synthesis of each level (``ROWS`` = 2) replaced the plan's estimates. Each
level has two size figures of its own. The planned size is the cell count that the plan
was drawn for: about 34,000 cells a tile and 38,000 for the top's own logic, about
310,000 placed cells in all. The size ceiling is the most cells that synthesis may give a
level, set at twice the level's first estimate because synthesis settings alone move a
count by half: 68,000 for the tile and 76,000 for the top's own logic. The locked limits
carry the ceiling as each level's ``cells`` figure, and the sign-off's size check holds
the synthesized count to 1.5 times that figure.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - size ceiling
     - synthesized cells
     - registers
     - cell area (um²)
     - routed cells, before closure
     - routed cells, release 1.0
     - routed cells, release 1.1
   * - ``malva_tile``
     - 34,000
     - 68,000
     - 32,056
     - 6,861
     - 4,207
     - 34,903 (tile-4)
     - 34,111 (tile-5)
     - 34,233 (tile-7)
   * - ``malva_attn`` own logic
     - 38,000
     - 76,000
     - 59,319
     - 14,755
     - 8,322
     - 100,873 (attn-5)
     - 70,549 (attn-7)
     - 68,293 (attn-9)

The top's own logic is 56% over the plan. Row statistics (about 21,000 cells, two group
dot products and five FP32 adders) and scale-and-rotate (about 17,500 cells) were
planned inside the 38,000, and the register files of ``r``, head and slot hold 5,534 of
the top's flops. ``ROWS`` = 1 would halve the tiles and take the total to about 190,000
placed cells, further from the planned 310,000 than ``ROWS`` = 2, which gives 342,157
routed cells (8 x 34,233 + 68,293, runs tile-7 and attn-9 of release 1.1). ``ROWS``
therefore stays at 2, and the planned top size is 59,000 synthesized cells. The routed
top holds about 10,900 cells more than the synthesized cells it keeps: the clock tree
(1,500), hold buffers (1,662, of them 536 at the stream ports), setup repair (6,791) and
port buffers. Before the closure it held about 41,500 more, 23,774 of them slew buffers
from the router's crosstalk repair (``runs/closure.rst``).

Floorplan
---------

Utilization counts placed cells and macros over the core, each tile as a macro at the
top, and the specification's targets are read to the nearest point: 67.5% to 68.5% in
the tile and 61.5% to 62.5% at the top, on the routed layout. Both outlines are derived
from the routed areas of release 1.0. The RTL is frozen at commit 886c099.

Tile
~~~~

The routed tile of release 1.0 holds 4,991 um² of cells and taps (run tile-5). At 68%
that needs 7,340 um² of core. The height stays at 368 rows (99.36 um) so that the array's
rows and central channel keep their places at the top, and the width moves in steps of
16 sites (0.864 um), two steps of the top's placement grid, which keeps the tile on the
M4 and M5 track grid in R0 and MX. 1,370 sites (73.98 um) give a core of 7,351 um² and a
die of 75.06 by 100.44 um (7,539 um²). The routed tile measures 68.0% (run tile-7), where
the 1,386 sites of release 1.0 gave 67.1%.
The broadcast group, ``stall``, ``rst_n``, ``clk`` and ``tile_id`` are on the bottom
edge (the inner edge of a north-row tile), the score pins on the top edge, ``scan_in`` on
the west and ``scan_out`` on the east edge. Signals use M1 to M6. Supply straps are on
M5 (0.12 um at a 5.4 um pitch) and M6 (0.288 um at 5.4 um), with pins on M6.

Top
~~~

.. list-table:: Top area at 62%
   :header-rows: 1

   * - item
     - area (um²)
   * - standard cells and taps, routed (run attn-7)
     - 10,974
   * - 8 tiles at 75.06 x 100.44 um
     - 60,312
   * - 12 fakeram_256x128 at 16.72 x 84 um
     - 16,854
   * - 4 fakeram7_64x256 at 33.25 x 46.8 um
     - 6,224
   * - total
     - 94,364
   * - core at 62%
     - 152,200

A 2:1 die whose core is 1.08 um smaller each way needs a core of about 275.6 by 552.2 um
for that area. The core is built at 1,020 rows by 10,220 sites (275.40 by 551.88 um,
151,988 um², 62.1%), and the die at 552.96 by 276.48 um (152,882 um²), exactly 2:1.
The routed top measures 62.10% (run attn-9).
Release 1.0 stacked the middle band's two macros with a 12 um channel between two rows of
84 um macros, which needs 277.6 um of core and left four of the six pin channels closed
by a middle-band macro 2 um from their mouths.

From west to east the die holds:

* the parser and row statistics strip, x 0.5 to 33 um, which also holds the input skid;
* the macro field, x 33 to 187.5 um, below;
* the tile array, four columns from x 187.488 um at an 82.944 um pitch, so column
  channels are 7.884 um. The south row is placed MX at y 32.4 um and the north row R0 at y 144.72 um,
  which leaves an 11.88 um central channel between their inner edges for the broadcast
  (east) and the stall (west), and score channels of 31.9 um (south) and 30.8 um (north)
  that run east to the collector;
* the collector strip, x 513.4 to 552.4 um, with the output skid and the east pins. Its
  cells took 588 um² in release 1.0, so it is the strip that gives up width.

The input stream (``s_axis_*``, ``s_axis_tready`` included), ``clk``, ``rst_n``,
``scan_en`` and ``scan_in`` are on the west edge, and the output stream (``m_axis_*``,
``m_axis_tready`` included) and ``scan_out`` on the east edge, so each ready pin sits
beside the registers of its own stream. There are no pins on the north or south edges.
Signals use M1 to M7.

Macro field
~~~~~~~~~~~

The field follows the data flow. Every operand and query read goes through a two-way
select into a capture register at the head of the scale stage, gains and rotations are
read into output registers beside their macros, and the datapath ends at the broadcast
launch registers at the west end of the tiles' central channel. The twelve 256x128 macros
therefore stand back to back in three columns along the north and south edges, and the
four pin channels between and beside the columns run from edge to edge, so none is
closed. The query macros sit under the first column with their pins on channel 1, and the
gain macros under the third column with their pins on channel 2. The datapath fills the
middle band of the second column and both channels (about 6,400 um²). The rotation
tables take the third column, beside the gain macros and the rotate stage.

.. list-table:: Columns and channels (x in um)
   :header-rows: 1

   * - part
     - x
     - north row
     - middle band
     - south row
   * - west channel
     - 33.00 to 45.00
     - pins of bank A 0
     - west strip's outputs
     - pins of bank B 0
   * - column 1
     - 45.00 to 80.44
     - bank A 0 (R0), 1 (MY)
     - query 0 and 1 (MY)
     - bank B 0 (MX), 1 (R180)
   * - channel 1
     - 80.44 to 92.44
     - pins of bank A 1, 2
     - query pins, capture registers
     - pins of bank B 1, 2
   * - column 2
     - 92.44 to 127.88
     - bank A 2 (R0), 3 (MY)
     - scale and gain stages
     - bank B 2 (MX), 3 (R180)
   * - channel 2
     - 127.88 to 139.88
     - pins of bank A 3, rotation 0
     - gain pins, rotate stage
     - pins of bank B 3, rotation 2
   * - column 3
     - 139.88 to 175.32
     - rotation 0 (R0), 1 (MY)
     - query and key gain (R0)
     - rotation 2 (MX), 3 (R180)
   * - east channel
     - 175.32 to 187.49
     - pins of rotation 1
     - broadcast launch
     - pins of rotation 3

The two macros of a column stand 2 um apart, back to back. A 256x128 macro reads out
over the lower 37 um of its pin edge, so the north row stands in R0 and MY and the south
row flipped (MX and R180), which brings every read port to the end nearest the middle
band. M4 tracks lie at y = 0.012 + 0.048k um, so an upright macro stands at a multiple
of 0.048 um and a flipped one 0.024 um off it, since its pins count from its top edge.
The south row stands at y 0.552 um and the north row at 191.904 um, which ends 0.036 um
under the core's top edge.

The middle band is 107.352 um tall. Each stack of two 46.8 um macros (lower macros at
y 86.592 um, upper at 143.088 um) leaves 2.04 and 2.016 um to the rows below and above,
and a gap of 9.696 um between its macros (y 133.392 to 143.088 um),
level with the tiles' central channel (y 132.84 to 144.72 um). These gaps make a straight
path at mid height from the west strip through the datapath to the broadcast launch
registers, and their rows hold repeaters. The field is 154.5 um wide and 275.35 um tall
from the south row's lower edge to the north row's upper edge.

The farthest read ports are the last read bits (``rd_out[127]``) of the four corner banks,
such as bank B 0's at y 47.9 um in the west channel, about 132 um from a capture register
in channel 1 at mid height. Their read data has 740 ps less the macro's 218 ps (240 ps with the 10% derate on a typical-only
view), 25 ps of uncertainty and the flop's setup for that wire, over the query stack into channel 1, and the six-way
select in front of the capture register, about 250 ps to spare by estimate. Release 1.0, whose south row read out at
its far end, met that path with 164 ps to spare (bank B 0, run attn-7).

Power grid
~~~~~~~~~~

M8 (1.6 um at a 10.8 um pitch) and M9 (1.6 um at 25 um) carry both rails from bumps 50 um
apart on each rail. The bump rows of the two rails alternate 25 um apart and are
centered on the die, VDD outermost, so that each rail's rows are symmetric about the
middle: VDD at y 13.2 to 263.2 um and VSS at 38.2 to 238.2 um. The M8 straps are offset
so that one of each rail runs inside the middle-band gaps (VSS centered at y 135.01 um
and VDD at 140.41 um) and none crosses the ends of the M7 straps over the tiles, 1 um
beyond each tile row. M7 appears only in narrow straps over the tiles, which join their M6
pins to M8, so that M7 stays free for signals. The top's own rows reach M8 through M5
straps (0.12 um at 2.7 um) and stacked vias. SRAM supply pins are M4 stripes, crossed by
M5 straps in a macro grid. The static IR-drop limit of 3% is shared as 2.0% at the top and
1.0% in the tile, since their drops add. Taps are placed by script in every row,
including rows in the channels beside macros.
