Gummite-ITE interface
=====================

Gummite-ITE keeps the counters and MACs of one integrity tree for a group of four DDR5 channels.
The block (``ite_top``) contains four identical slices (``ite_slice``), one per channel, and a
shared top. This note gives what is seen at the ports of both levels, what each request does, and
the outcome wherever two requests meet on one address or resource. The plan
(:doc:`plan`) gives the structure behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``mesh_clk``
     - in
     - mesh clock, 1.0 GHz, asynchronous to ``clk``
   * - ``mesh_rst_n``
     - in
     - mesh reset, active low, asynchronous at the pin

Each reset passes a two-flop synchronizer on its own clock. All flops behind it are reset
synchronously.

* ``rst_n`` must be held low for at least 8 ``clk`` cycles. It resets the whole core domain, and
  the memory controllers and the encryption engine are reset with it, so no transfer on a channel
  or pad link survives it. ``mesh_clk`` and the mesh pass-through are not affected.
* ``mesh_rst_n`` must be held low for at least 4 ``mesh_clk`` cycles. It clears only the two valid
  flops of the mesh pass-through. The core is not affected.
* While a reset is active (from the synchronized assertion until the synchronized release), no
  port behind it accepts a transfer. ``chN_req_ready`` is low, ``chN_rsp_valid`` and
  ``pad_req_valid`` are low, and ``mesh_out_valid`` is low.
* After ``rst_n`` is released each slice clears the valid bits of its tag memories (64 cycles) and
  the top clears the pinned store and the root. ``chN_req_ready`` rises at most 80 ``clk``
  cycles after the release of ``rst_n`` and all four rise in the same cycle.
* A ``mesh_rst_n`` release reaches the mesh flops 2 to 3 ``mesh_clk`` cycles after the pin. A mesh
  word sampled at the fourth ``mesh_clk`` edge after the pin rises, or later, is carried.

Channel links (N = 0 to 3, south edge)
--------------------------------------

Each channel's memory controller drives the request link and receives the response link. Both
are valid/ready links. A beat transfers on a rising ``clk`` edge where valid and ready are both
high. Valid must not fall before its beat transfers, and the fields must not change while valid
is high and ready is low.

.. list-table:: Request link, controller to block
   :header-rows: 1

   * - port
     - width
     - description
   * - ``chN_req_valid``
     - 1
     - beat valid
   * - ``chN_req_ready``
     - 1
     - out; the block takes the beat
   * - ``chN_req_op``
     - 3
     - operation, see below
   * - ``chN_req_tag``
     - 6
     - request tag (READ, WRITE, INIT) or fetch id (FILL)
   * - ``chN_req_addr``
     - 28
     - line address in this channel's memory
   * - ``chN_req_data``
     - 64
     - FILL word, CFG value
   * - ``chN_req_last``
     - 1
     - last beat of a FILL; high on every single-beat request

.. list-table:: Response link, block to controller
   :header-rows: 1

   * - port
     - width
     - description
   * - ``chN_rsp_valid``
     - 1
     - beat valid
   * - ``chN_rsp_ready``
     - 1
     - in; the controller takes the beat
   * - ``chN_rsp_op``
     - 3
     - operation, see below
   * - ``chN_rsp_tag``
     - 6
     - tag of the answered request, or fetch id
   * - ``chN_rsp_addr``
     - 28
     - data line (COUNTER) or node line (FETCH, WRITEBACK)
   * - ``chN_rsp_data``
     - 64
     - leaf major counter, old counter word or node word
   * - ``chN_rsp_minor``
     - 6
     - minor counter of the line (COUNTER)
   * - ``chN_rsp_status``
     - 3
     - 0 OK, 1 OVERFLOW, 2 ERROR
   * - ``chN_rsp_last``
     - 1
     - last beat of a response

Request operations
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - name
     - beats
     - meaning
   * - 0
     - READ
     - 1
     - counter of data line ``addr`` for a read
   * - 1
     - WRITE
     - 1
     - counter of data line ``addr`` for a write; the line's minor counter is incremented first
   * - 2
     - FILL
     - 8
     - words 0 to 7 of the node fetched under fetch id ``tag``, in order, ``last`` on word 7
   * - 3
     - INIT
     - 1
     - write node line ``addr`` with zero counters and its MAC under a zero parent counter
   * - 4
     - CFG
     - 1
     - configuration packet, channel 0 only; ``addr`` selects the register, ``data`` is the value
   * - 5 to 7
     -
     - 1
     - reserved; taken and dropped

.. list-table:: Response operations
   :header-rows: 1

   * - op
     - name
     - beats
     - meaning
   * - 0
     - COUNTER
     - 1 or 8
     - answer to READ or WRITE; 8 beats on a leaf overflow
   * - 1
     - FETCH
     - 1
     - read node line ``addr`` and return it as FILL with fetch id ``tag``
   * - 2
     - WRITEBACK
     - 8
     - write words 0 to 7 (``data``) to node line ``addr``, ``last`` on word 7

Beats of one response are sent back to back and are never interleaved with another response's.
FILL beats of one fetch must be sent in word order and must not be interleaved with another
fetch's FILL beats. Gaps (valid low) between beats are allowed on both links.

Rules for the controller
~~~~~~~~~~~~~~~~~~~~~~~~

* At most 16 READ and WRITE requests are outstanding on one channel. A request is outstanding from
  its transfer until the last beat of its COUNTER response transfers. Tags of outstanding requests
  are distinct.
* Every FETCH is answered by exactly one FILL of 8 beats with the FETCH's tag and address.
* WRITEBACKs and FETCHes to one node line are performed in the order in which they leave the
  block, so a FETCH sent after a WRITEBACK returns the written data.
* INIT is sent for every node line of the tree region after each core reset, after the CFG of tree
  base and key index and before any READ or WRITE.
* The response link is always eventually drained (``chN_rsp_ready`` may be low for any number of
  cycles but not forever).

Rules for the block
~~~~~~~~~~~~~~~~~~~

* ``chN_req_ready`` is low only during reset and the tag clear after it, on channel 0 while the top
  applies a CFG packet (including the hash key fetch), and while the slice's INIT queue (4 entries)
  holds three or more INITs. An INIT leaves it when the last beat of its WRITEBACK enters the
  response register. None of these waits for a FILL to arrive, so FILL beats can always enter
  eventually. A READ or WRITE that cannot be served at once waits in the slice's request queue
  (16 entries) and never lowers ``ready``.
* A READ or WRITE to a cached, verified leaf (a hit) with no earlier request in the slice's
  pipeline or queue is answered with ``chN_rsp_valid`` high exactly 5 cycles after the request
  transfers, provided that ``chN_rsp_ready`` is high and no other response is on the link.
* Responses to different tags can leave in any order. Two requests with the same data line are
  answered in the order in which they were taken, and the second sees the first's increment.
* A fetch id is not sent again until the FILL of its earlier FETCH has arrived. FILL beats under a
  fetch id whose FETCH has not transferred, or whose FILL has ended, are dropped.

Tree, nodes and addresses
-------------------------

A node is 64 bytes: word 0 is the 64-bit major counter, words 1 to 6 hold 64 six-bit minor counters
(minor s is bits 6s to 6s+5 of the 384-bit field formed by words 1 to 6, word 1 holding bits 0 to
63), and word 7 is the MAC.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - nodes
     - index
     - home
     - line address in the home channel
   * - 0 (leaf)
     - 2^24
     - {channel, page[21:0]}
     - channel
     - B + page
   * - 1
     - 2^18
     - leaf index >> 6
     - index mod 4
     - B + 2^22 + (index >> 2)
   * - 2
     - 2^12
     - level-1 index >> 6
     - index mod 4
     - B + 2^22 + 2^16 + (index >> 2)
   * - 3 (pinned)
     - 64
     - level-2 index >> 6
     - top
     - B + 2^22 + 2^16 + 2^10 + (index >> 2) in channel (index mod 4), used for pads only
   * - 4 (root)
     - 1
     -
     - top
     - in registers

B is the tree base (a line address). A data line ``addr`` belongs to page ``addr[27:6]`` of its
channel, and its counter is slot ``addr[5:0]`` of that page's leaf. The parent of node (L, i) is
(L+1, i >> 6) and the node is child slot i[5:0] of it. The counter that a parent gives child slot s
is {major[57:0], minor[s]}; the counter that a leaf gives a data line is built the same way, and
the COUNTER response carries the leaf's major in ``data`` and minor[s] in ``minor``.

Hash and MAC
~~~~~~~~~~~~

The MAC of a node is a Horner hash over GF(2^64) with p(x) = x^64 + x^4 + x^3 + x + 1, where bit
k of a word is the coefficient of x^k. With hash key H, acc = 0 and the eight operands word 0 to
word 6 followed by the parent counter, each step is acc = (acc XOR operand) * H. The MAC is acc
XOR pad, where pad is the encryption engine's answer for (key index, pad address, parent
counter). The pad address is {home channel[1:0], line address[27:0]}, so nodes at the same line
address in two channels get different pads.

Counters and overflow
~~~~~~~~~~~~~~~~~~~~~

* A WRITE increments minor[s] of the leaf. When minor[s] is 63, the leaf's major is incremented,
  every minor is cleared and the response has status OVERFLOW: beat 0 carries the new major and
  minor 0, beats 1 to 7 carry the old words 0 to 6 in ``data``. The controller re-encrypts every
  line of the page under {new major[57:0], 0}. Every beat of a COUNTER response carries the same
  op, tag, address and status.
* A child's writeback increments its minor in the parent's cached copy. When that minor is 63,
  the parent's major is incremented and its minors are cleared (a rebase). Every other child must
  then be hashed again under {new major, 0} before it is next verified. The rebase is described
  in the plan.

Pad link (north edge)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``pad_req_valid``
     - 1
     - out; request valid
   * - ``pad_req_ready``
     - 1
     - in; the engine takes the request
   * - ``pad_req_id``
     - 8
     - out; request id, [7:5] source (0 to 3 slice, 4 root refresh, 5 hash key), [4:0] source tag
   * - ``pad_req_key``
     - 8
     - out; configured key index
   * - ``pad_req_addr``
     - 30
     - out; pad address {home channel, line address}; all ones for the hash key
   * - ``pad_req_ctr``
     - 64
     - out; parent counter; zero for the hash key
   * - ``pad_rsp_valid``
     - 1
     - in; response valid, always taken
   * - ``pad_rsp_id``
     - 8
     - in; id of the answered request
   * - ``pad_rsp_data``
     - 64
     - in; the pad, or H for a hash key request
   * - ``pad_alarm``
     - 1
     - out; integrity alarm, held until core reset
   * - ``pad_alarm_src``
     - 5
     - out; first alarm's source, [4:2] unit (0 to 3 slice, 4 top), [1:0] cause

The pad request link follows the valid/ready rules of the channel links. The engine answers every
request exactly once, in any order and after any delay. An id is pending from the transfer of its
request on the link until its response. A response whose id is not pending is dropped. After each core reset every key index selects encryption and hash
keys that were never used before, and the engine answers the hash key request only with such a
key. This is a rule for the engine: without it a node recorded before the reset would verify
again after INIT has cleared the counters.

.. list-table:: Alarm causes
   :header-rows: 1

   * - cause
     - meaning
   * - 0
     - MAC mismatch on a fetched node
   * - 1
     - byte parity mismatch on node data (node register, eviction buffer, pinned store)
   * - 2
     - byte parity mismatch in a hash unit (prediction against result)

A MAC mismatch also answers every request waiting for that node with status ERROR, and the node
stays invalid. A parity alarm answers the request that read the node with status ERROR. A dirty
node whose evicted copy fails parity is not written back, and its later requests are answered
ERROR. A dirty node whose parent failed verification is written back with word 7 zero, which
verifies under no counter, and its later requests are answered ERROR. The ``data`` and ``minor``
fields of an ERROR response are not defined.

Configuration
-------------

CFG packets arrive on channel 0's request link and are taken by the top. ``ch0_req_ready`` is low
from the cycle after a CFG beat transfers until the packet is applied (for a key index, until the
hash key has arrived).

.. list-table::
   :header-rows: 1

   * - addr
     - register
     - description
   * - 0
     - tree base
     - ``data[27:0]``; ignored after the first INIT since the core reset
   * - 1
     - key index
     - ``data[7:0]``; ignored after the first INIT; fetches the hash key
   * - 2
     - batch size
     - ``data[7:0]``, 0 read as 1; taken at any time
   * - 3
     - error injection
     - ``data[3:0]``: slices whose next node register load flips bit 0 of word 0 after its parity
       is made; ``data[7:4]``: slices whose next hash step flips bit 0 of its product;
       ``data[8]``: the top's next pinned-store read flips bit 0 of word 0. One-shot.

Other addresses are ignored. The root refresh starts whenever the root-update log holds at least
the batch size, so lowering the batch size below the count starts it at once.

Mesh pass-through (west to east)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``mesh_in_valid``, ``mesh_in_data``
     - 1, 288
     - in, west edge, ``mesh_clk``
   * - ``mesh_out_valid``, ``mesh_out_data``
     - 1, 288
     - out, east edge, ``mesh_clk``

``mesh_out_valid`` and ``mesh_out_data`` equal ``mesh_in_valid`` and ``mesh_in_data`` exactly two
``mesh_clk`` cycles earlier. There is no flow control.

Monitor and scan
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``pmu_ord_query``
     - 4
     - out; bit s pulses one cycle after slice s raised an eviction query (the top's ordering register)
   * - ``pmu_ord_answer``
     - 4
     - out; bit s pulses in the cycle in which slice s's grant register takes the answer
   * - ``pmu_ord_conflict``
     - 4
     - out; with ``pmu_ord_answer``, the answer was a conflict
   * - ``scan_en``
     - 1
     - in; shift enable
   * - ``scan_in``, ``scan_out``
     - 38
     - chains 8s to 8s+7 in slice s, 32 to 35 the top on ``clk``, 36 and 37 the top on ``mesh_clk``

The conflict latency of an eviction, counted from the slice's eviction register, is the distance
from ``pmu_ord_query`` to ``pmu_ord_answer`` plus one. It is 4 cycles without contention.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two WRITEs to one data line, back to back
     - both increment; the second answer is the first plus one
   * - WRITEs to two lines of one leaf, back to back
     - both increment their own minor; neither is lost
   * - a hit and a fill in one set
     - the hit is answered as usual; the filling way is not visible until verified
   * - a READ or WRITE to a leaf being fetched
     - waits in the queue and is answered after the verification, in arrival order
   * - a WRITE to a leaf and a later miss in the same set
     - the miss sees the leaf as dirty, so a chosen victim is written back
   * - an eviction and a verification that reads the same parent
     - the eviction's parent update waits until the verification has finished
   * - two evictions to one parent
     - both increments are applied in the parent, in the order of their grants
   * - a request to a node in the eviction buffer
     - waits until the node's writeback has been sent, then fetches it again
   * - a CFG packet during traffic
     - tree base and key index are ignored after the first INIT; batch size takes effect at once
   * - two FILLs, or a FILL and a READ, in one cycle on different channels
     - independent; each slice takes its own link
