Top rebuilt to its clock tree on the slice of record r24
========================================================

``ite_top`` rebuilt from synthesis with the flow of commit 65d07f5 (register names kept, channels
of 11.988 um with repeaters, the slices' own M7 straps and M8 at 5.4 um), on the routed views of
the slice of record r24, 4 threads. This is the build folder's top; its global route was started
after the tree and had not ended when this record was written.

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

Not yet run on this top: global route with repair, detailed route, finish, sign-off.
