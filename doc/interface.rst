Malva-ATTN interface
====================

Malva-ATTN takes BF16 query and key rows and table packets on one 256-bit AXI4-Stream
input (``s_axis``) and sends FP32 attention scores on one 128-bit AXI4-Stream output
(``m_axis``). Everything runs on ``clk``. This document states what is seen at the ports,
fully enough to verify the block from them. The arithmetic is given in the plan
(section Arithmetic) and fixed bit for bit by the reference model in ``model/``.

``R`` is the parameter ``ROWS`` of ``malva_pkg`` (2 as built, 1 allowed). A query
block holds ``8R`` rows, and the scores of one key leave in ``2R`` beats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - the only functional clock, 740 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - one beat: 16 BF16 values, element ``i`` in bits ``16i+15:16i``
   * - ``s_axis_tuser``
     - in
     - 16
     - west
     - packet kind and fields on a first beat, ``0`` in bits 2:0 on later beats
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat offered
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat taken when ``tvalid`` and ``tready`` are both high; driven by a register
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - four FP32 scores, driven by a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - beat offered, driven by a register
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of the last key of a key block, driven by a register
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - beat taken when ``tvalid`` and ``tready`` are both high
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 40
     - west
     - chain inputs, 4 for each tile then 8 for the top's own logic
   * - ``scan_out``
     - out
     - 40
     - east
     - chain outputs, in the order of ``scan_in``

Both streams follow AXI4-Stream, except that ``m_axis_tvalid`` falls only
``OUTPUT_RESET_DELAY`` cycles into a reset (see Reset). Once ``s_axis_tvalid`` is high
it must stay high, with the beat unchanged, until it is taken. ``m_axis_tvalid`` never
falls, and its beat never changes, until the beat is taken. ``m_axis_tready`` may wait
for ``m_axis_tvalid``.

Input packets
-------------

A packet is a run of beats that ends with ``s_axis_tlast``. Its first beat carries the
kind and the fields below in ``s_axis_tuser``. Every later beat carries kind ``0`` in
bits 2:0, and its other TUSER bits are ignored.

.. list-table:: TUSER on the first beat
   :header-rows: 1

   * - bits
     - field
     - used by
   * - 2:0
     - kind: 1 query row, 2 key row, 3 gain table, 4 rotation slot, 5 head registers.
       0, 6 and 7 are not first-beat kinds.
     - all
   * - 5:3
     - head ``h``
     - query row, key row, gain table
   * - 11:6
     - position slot ``s``
     - query row, key row, rotation slot
   * - 15:12
     - row index ``q`` of a query row
     - query row
   * - 12
     - block end for a key row, key gains (1) or query gains (0) for a gain table
     - key row, gain table

Bits that a kind does not use are ignored.

.. list-table:: Packet kinds
   :header-rows: 1

   * - kind
     - beats
     - beat ``b`` carries
   * - query row
     - 8
     - elements ``16b`` to ``16b+15`` of query row ``q``
   * - key row
     - 8
     - elements ``16b`` to ``16b+15`` of one key
   * - gain table
     - 8
     - gains of dimensions ``16b`` to ``16b+15`` of head ``h``
   * - rotation slot
     - 8
     - pairs ``8b`` to ``8b+7`` of slot ``s``; pair ``j`` of the beat has cosine in bits
       ``32j+15:32j`` and sine in bits ``32j+31:32j+16``
   * - head registers
     - 1
     - epsilon of head ``h`` as FP32 in bits ``32h+31:32h``, for all 8 heads

A row is normalized with the epsilon of its head, multiplied by the gains of its head
(query gains for a query row, key gains for a key row) and rotated with the pairs of
its slot. Pair ``i`` of a slot rotates elements ``2i`` and ``2i+1``.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its first beat has kind 0, 6 or 7, when a later beat has a
kind other than 0, when ``s_axis_tlast`` comes before the packet's last beat, when the
last beat lacks it, or when a query row carries an index that is neither 0 nor the next
one expected (``q`` at or above ``8R`` included). A malformed packet is dropped from the
beat that shows the error up to and including its ``s_axis_tlast`` beat. Every beat is
still taken.

Kind 0 on a first beat makes the rest of a packet that lost its start (for example
after a reset) a malformed packet, so it never writes a table.

A row, query or key, takes effect only when its eighth beat is taken with
``s_axis_tlast``. A gain or rotation packet writes each beat as it is taken, so the
beats ahead of the one that shows an error stay written. A head-register packet writes
nothing unless it is well formed.

Blocks
------

Keys are scored in key blocks, against the last complete query block ahead of them in
the stream.

* A key block opens with the first key row that takes effect while none is open. It
  closes after a key row with the block-end flag, after its 64th key, at the first beat
  of any other packet (a query row, a table, head registers, a malformed packet of any
  kind), or at the beat that shows a key row to be malformed. A block therefore holds 1
  to 64 keys.
* A query block is query rows ``0`` to ``8R-1`` in order. A well-formed row 0 always
  starts a new block and discards an incomplete one. Any other packet, a malformed
  query row included, discards an incomplete block. A block takes effect once its last
  row is taken.
* A key block that no complete query block precedes since reset is dropped, gives no
  scores and takes no reads.

Output beats
------------

The scores of one key leave in ``2R`` beats, in key order and with no beat of another key
between them. Beat ``j`` carries the scores of query rows ``4j`` to ``4j+3``, row ``4j+i``
in bits ``32i+31:32i``. ``m_axis_tlast`` is set on the last beat of the last key of each
key block. No score is lost or repeated under any pattern of ``m_axis_tready``.

From release 1.3, a score that comes out of the arithmetic as an infinity leaves as the
largest finite value of its sign (``0x7F7FFFFF`` for +infinity, ``0xFF7FFFFF`` for
-infinity). A NaN score leaves as the canonical NaN (``0x7FC00000``), and every finite
score leaves as computed. Softmax subtracts a row's running maximum, so one infinite score
would turn its whole row into NaN. Releases 1.0 to 1.2 send the infinity itself.

Ordering and holds
------------------

The block behaves as if every packet took effect in stream order. To keep that, it holds
``s_axis_tready`` low in these cases, and the outcome is the same as for an unheld
stream.

.. list-table::
   :header-rows: 1

   * - what meets what
     - outcome
   * - a key row while no key block is open and both operand banks hold blocks that have
       not finished draining
     - the row waits
   * - a query row while the query buffer holds a complete block that is not yet sent
       to the tiles
     - the row waits; the earlier block is used by every key block between the two
   * - a head-register packet while rows ahead of it are in row statistics
     - it waits; rows ahead use the old epsilon, rows after it the new one
   * - a key-gain packet while any key block ahead of it has keys still to scale
     - it waits until none has
   * - a query-gain packet while a query block ahead of it is still to be sent
     - it waits until it is sent
   * - a rotation packet for slot ``s`` while a block ahead has a row in a slot of the
       same half of the window (slots 0 to 31 or 32 to 63) still to rotate
     - it waits until none has
   * - a malformed table packet
     - the beats ahead of the error stay written
   * - any packet but a key row, while a key block is open
     - the block closes first, so the hold never waits on later input

Every hold waits only on work that finishes without more input, so the block cannot
deadlock. ``s_axis_tready`` also falls when the input skid is full because the pipeline
is stalled by ``m_axis_tready``. ``s_axis_tready`` falls in no other case apart from
reset, and the 2-entry input skid can take up to two beats of a held packet before it
falls.

Stall and back-pressure
-----------------------

The value ``m_axis_tready || !m_axis_tvalid`` is registered at the east pins. That
register is the only source of the stall: two cycles after the value is 0, every enable
in the block holds, and two cycles after it returns to 1 they all advance again. So the
block keeps running while nothing waits at the output, whatever ``m_axis_tready`` does.
``m_axis_tready`` also pops the 4-entry output skid in the same cycle.

Reset
-----

``rst_n`` is synchronous, active low and the only reset. It clears every control
register (valid bits, counters, pointers, block state), the epsilon registers (to +0)
and the output skid. It does not clear the SRAM tables (gains, rotation slots), which
survive reset, nor the query rows held in the tiles, which are never used before a new
query block is sent. Gain and rotation tables are undefined from power-up until written.
Packets, blocks and scores in flight at reset are lost, and no score of them leaves
after reset. A reset can lose the beats of a gain or rotation packet that was incomplete
when ``rst_n`` fell, or whose last beat was taken with fewer than 4 enabled cycles
(cycles in which the block advances, see Stall and back-pressure) between it and the
first cycle in which ``rst_n`` is low; such a packet must be sent again. A packet whose
start was cut by reset is dropped (see Malformed packets).

The reset is registered at the west pins and pipelined to every region, so it reaches
the east edge later than the west edge. Each port is closed while the registers behind
it are in reset:

* ``s_axis_tready`` is low from the cycle after the first cycle in which ``rst_n`` is
  low, and rises ``READY_AFTER_RESET`` cycles after the first cycle in which ``rst_n`` is
  sampled high again.
* ``m_axis_tvalid`` is low from the ``OUTPUT_RESET_DELAY``-th cycle after the first cycle
  in which ``rst_n`` is low, until a score of a new key block is ready. A beat offered
  before then is an ordinary transfer of a score from before the reset.

Both values are in ``malva_pkg`` (3 and 4). ``rst_n`` must stay low for at least
``OUTPUT_RESET_DELAY`` cycles, so that the reset reaches every register. After a shorter
reset from power-up, ``m_axis_tvalid`` and ``m_axis_tlast`` are unknown for the
difference.

Latency and rate
----------------

Key latency is counted from the cycle in which chunk 0 of a key is read from its operand
macro to the cycle in which the first beat of its scores is on ``m_axis`` with
``m_axis_tvalid`` high, without back-pressure. It is 39 cycles. The specification's
limit is 46.

Draining follows a fixed rule, so the read of chunk 0 is known at the ports. A job (a
query block, or a key block that is not dropped) starts reading ``JOB_START_DELAY``
cycles after the cycle in which the beat that completes it is taken, or in the cycle
after the previous job's last read, whichever is later (value in ``malva_pkg``). Key
``k`` of a key block reads chunk 0 ``16k`` cycles after the block starts. A query block
reads for ``128R`` cycles. A key block completed by its block-end flag or 64th key is
completed by that row's last beat, one closed by another packet by that packet's first
beat, and one closed by a malformed key row by the beat that shows the error.

With the rotation window loaded, one key is scored every 16 cycles (one score a cycle
at ``R = 2``), and the input link, which brings a key in 8 cycles, is not the limit.
