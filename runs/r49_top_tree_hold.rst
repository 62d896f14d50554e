r49: the top's tree stage and the hold miss at a channel gate
=============================================================

We rebuilt both levels of commit 5eb64df in an empty folder as far as the top's tree stage, to
read the hold miss that the tree stage of r48 had left (-52.1 ps at FF, input ``ch3_req_valid`` to
``u_gate3/init_beat``). The slice took 259 s to synthesize, 463 s and 151 s to place, and met
setup +0.6 ps and hold +9.0 ps at its tree stage. The top's tree stage took 2,800 s beside other
runs and gave the same miss: -155.3 ps before its hold repair and -52.1 ps after it, with 514 hold
buffers.

Cause
-----

The tree stage hangs the registers below the strip on one branch per row (``row_clock_N``), split
into parts east and west of the channel, and trims each branch to the mean clock arrival with delay
buffers ahead of its branch buffer (16 on ``row_clock_1``, 10 on ``row_clock_2``, 7 on
``row_clock_0``). The trim is set by the mean of the whole branch, which its largest part decides,
so a small part comes late. The loop over the parts could only delay an early part.

From ``5_cts_clocks.txt`` of this run, at SS:

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - after the mean (ps)
   * - ``row_clock_2_east``
     - 2 (one of them ``u_gate3/init_beat``)
     - +90
   * - ``row_clock_1_east``
     - not recorded
     - +108
   * - ``row_clock_0_west``
     - 35
     - +56

At FF the gate's register was clocked at 529 ps, 126 ps after the mean of 402.7 ps to which the
input's arrival is referred.

Fix
---

``flow/cts.tcl``: a part that comes more than 12 ps after the mean takes its first repeater's feed
from ahead of the branch buffer, and then from ahead of each delay buffer in turn, never above the
branch's tap, before early parts are delayed. The stage logs how many buffers each late part was
moved past. The fix is judged on the tree stage of r50.

Not read in this run: the port registers ``config_data``, ``config_register``, ``u_gate0`` and
``u_gate2`` stay 60 to 80 ps after the mean after each took a buffer of its own, against the 55.5 ps
port skew window. The databases and reports of this run were lost with its machine.
