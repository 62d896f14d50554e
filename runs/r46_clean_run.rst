r46: a clean run of the mended RTL, stopped at the slice's detailed route
=========================================================================

The run
-------

``make signoff`` of commit 0e7f589 in an empty build folder, started at 00:41 UTC. The commit
carries the mends of DR46 to DR51; the later RTL commits fbe275f (DR47's failed-node register)
and d293a98 (selects that Icarus accepts) are not in it. The flow is that of r45.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 140 s
     - 58 s
   * - placement (global, detailed)
     - 239 s, 78 s
     - 215 s, 245 s
   * - tree stage
     - 526 s; before repair -36.2 ps setup and -41.1 ps hold, after +0.2 ps and +9.7 ps, 7,984
       hold buffers (r45: 7,743); skew 96.5 ps (r45: 93.9 ps)
     - 846 s; before repair -60.6 ps and -131.2 ps, after +9.4 ps and +2.2 ps, 4,621 hold buffers
       (r44: +5.8 ps, -21.8 ps and 5,000)
   * - global route and repairs
     - 1,349 s; before repair -45.1 ps and -30.0 ps, after -1.6 ps and -17.7 ps, 1,473 hold
       buffers, no overflow
     - 3,703 s; before repair -256.8 ps and -60.9 ps, after -6.2 ps and -5.5 ps, 12 hold
       buffers, no overflow
   * - detailed route
     - ended by the kernel's out-of-memory handler after 478 s at 21.0 GB (exit 137)
     -

The slice's detailed route was ended because the sign-off mutant check of the top, run beside it
on the same machine, took 17.7 GB in one Yosys proof. The route was started again and then
stopped by hand, so that the mutant check could finish, since its result decides whether the
commit can land.

Slice hold after the global route
---------------------------------

A probe on the global-route database (propagated clocks, global-route parasitics, FF) gave the
worst hold paths as scan shifts between eviction buffers, whose data clocks are gated per
buffer::

   u_evict/g_buffer[1].g_data.words[283]$_DFF_P_/SI   required 255.13  actual 237.38  -17.75
   u_evict/g_buffer[1].g_data.words[345]$_DFF_P_/SI   required 254.81  actual 237.37  -17.44
   u_evict/g_buffer[1].g_data.words[414]$_DFF_P_/SI   required 256.42  actual 240.37  -16.04

The launch flop of buffer 2 is clocked at 191.1 ps and the capture flop of buffer 1 at 257.4 ps,
66 ps apart, and the path already holds one hold buffer (``hold23428``, BUFx2). The repair stopped
with RSZ-0064 (unable to repair all hold checks within margin). Setup misses by 1.6 ps on
``hkey[22]``, ``tree_base[3]`` and three more inputs from ``cfg_*``. In r45 the same stage ended
at +11.8 ps and +9.5 ps. These misses were not carried through routing, so whether the ECO pass's
threshold-voltage swaps cover them is not known.

The top's global route ended at 02:24, and the run was then stopped before the top's detailed
route, which would have needed about 20 GB beside CI. Not reached: the slice's detailed route,
ECO pass, finish and sign-off, and the top after its global route.
