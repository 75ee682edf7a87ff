Verification closure
====================

The testbench's twelve runs pass on the RTL of both levels and, from three random start
states and from all ones, on the synthesized and final netlists of both levels (sign-off
``gatesim``, 24 of 24 items at each level, top final netlist from the placed layout).
The sign-off's mutant draws were then answered with stimulus, never with design changes.

.. list-table:: Mutants caught (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - level
     - draw
     - first run
     - after new stimulus
   * - ``malva_attn``
     - general
     - 25 of 30
     - 28 of 30
   * - ``malva_attn``
     - control
     - 18 of 20
     - 18 of 20
   * - ``malva_tile``
     - general
     - 27 of 30
     - 28 of 30
   * - ``malva_tile``
     - control
     - 14 of 20
     - 15 of 20

Caught by new stimulus: a gain of 2^126 on chunk 0 overflows one lane at a time (at
2^125 the wrapped exponent still read all ones and hid the mutant); a slot of zero pairs
and a zero key against large pairs reach every zero detect of the rotation; exact blocks
(epsilon 1.0, unit gains, an identity slot) pass small rows unchanged to the tiles, so
every leading-zero count of the FP32 add's close path occurs at every tree level; query
rows with one infinity each, in a different lane, reach the dot product's special path;
a reset with a 40-key block still in the tiles catches a lost tile reset.

Survivors left, each shown to change no output:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no input shows it
   * - top 19, rsqrt square product
     - the change reaches ``t`` in 12,928 of all 2^24 (parity, fraction) inputs and never
       changes ``R``, by exhaustive evaluation
   * - top 24, collector load in a stall
     - the tile's stall register and the collector's enable come from the same port
       register, so the reload takes the held score
   * - top 97, gain read without its enable
     - the extra reads repeat the held address or fall at chunk 15, and any stray word
       is overwritten before use
   * - top 110, row-table forwarding in group 10
     - forwarding is needed only for the single row of a one-key block, always entry 0
   * - tile 7, -0 from the level-2 add
     - the level-3 add gives the same result for -0 and +0 (200,000 operand pairs in both
       orders)
   * - tile 16, lane shift of 24 or more
     - the shifted product is already 0 and its sign term cancels
   * - tile 93, 96, 101, 103, extra hold loads
     - they change ``score_data`` only while ``score_valid`` is low, which the top ignores
   * - tile 97, track clear without its enable
     - only a reset shorter than the specified 4 cycles shows it

Coverage is 99.5% of lines and 99.2% of branches at the top before the two exclusions in
``signoff/malva_attn.toml`` (guards that only act with ``ROWS`` = 1, and the normalization
branch that no seed reaches), and 100% of both at the tile.

The four-state reset simulation (``make reset-sim``) starts the RTL from X with
``m_axis_tready`` low, resets for 4 cycles and runs the ``queries`` case: no control output
is unknown in 1,914 cycles after the reset. It fails with no reset (every control output X
from cycle 2) and on a copy of the output skid whose ``m_axis_tlast`` is not reset.
