Top rebuilt to its clock tree on the slice of record r24
========================================================

``ite_top`` rebuilt from synthesis with the flow of commit 65d07f5 (register names kept, channels
of 11.988 um with repeaters, the slices' own M7 straps and M8 at 5.4 um), on the routed views of
the slice of record r24, 4 threads. This is the build folder's top; its global route overflowed.

Placement::

    detail_place: 557 cells moved off blocks
    detail_place: 36 nets across the block row take channel repeaters
    detail_place: 316 cells moved off blocks
    detail_place: 1 nets across the block row take channel repeaters

    clock          WNS (ps)   TNS (ps)    failing
    clk              -188.2   -27730.7        394
    mesh_clk            0.0        0.0          0

    instances (no tap, fill, decap)             58692

The placed figure has ideal clocks against routed slice views whose outputs carry the slice's
insertion delay (about 360 ps), so the paths from the slices read long until the tree is built;
the worst inside the top is ``u_rebase_walk`` at -160.5 ps.

Clock tree::

    clock_repeater_0: 5 registers at 1002.1 ps, 803.8 ps after 8 levels up and 0 delay buffers, mean 792.5 ps
    clock_repeater_2: 7 registers at 909.3 ps, 782.2 ps after 8 levels up and 1 delay buffers, mean 792.5 ps
    wire31608: 53 registers at 954.9 ps, 780.2 ps after 8 levels up and 0 delay buffers, mean 792.5 ps
    u_slice0/clk: 359.6 ps insertion, pin at 403.1 ps, 452.8 ps after 0 levels up and 2 buffers, flops at 814.7 ps

    worst slack max -54.8      tns max -61.4
    worst slack min -12.4      tns min -32.0

Four clock nets across the row took channel repeaters, and every port-strip group and slice clock
pin ends within 14 ps of its target (the mean of the top's flops). Hold after the tree stage reads -12.4 ps at
FF, against -104.6 ps on the trial of record r22, whose tree had hung the moved wires on other
leaves' nets; the clock tree was not examined further here.

Global route
------------

The global route stage stopped before its repairs, after 50 extra iterations (about 50 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1326842        516995           38.96%             3 /  0 / 75
    M4             1941720        756983           38.99%             4 /  0 / 202
    M6             1672839        538282           32.18%             5 /  0 / 322
    Total         10770812       2852336           26.48%            14 /  2 / 610
    [INFO GRT-0018] Total wirelength: 1818807 um
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 600 overflowed edges in the congestion report, all but three lie between x = 580 and 620 um
and y = 260 and 360 um: the horizontal layers in the strip just west of the pinned store's
macros, above slice 3, where the pinned store, the refresh unit and slice 3's traffic to the hub
meet. The trial of record r22, on the synthesis before register names were kept and the grid
before the slices' own M7 straps, routed globally without overflow after 29 iterations. The
cause of the difference was not found in this pass; the placement density there and the
pinned store's place are the first things to look at.

Not yet run on this top: repair on global routes, detailed route, finish, sign-off.
