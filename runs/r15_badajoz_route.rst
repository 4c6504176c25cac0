Top detailed route over the upper macro row
===========================================

The top's first detailed route (commit 48ae037, eight threads) started from
the repair stage with no global-route overflow, and did not converge.

::

   [INFO DRT-0199]   Number of violations = 4793.
   [INFO DRT-0199]   Number of violations = 4698.
   [INFO DRT-0199]   Number of violations = 4620.
   [INFO DRT-0199]   Number of violations = 4568.

The kit's TopMetal1 tracks stand 2.28 um apart, below the layer's 1.64 um
width plus 1.64 um spacing, so global routing counted twice the vertical
capacity that TopMetal1 has, and the router broke spacing on neighbouring
tracks. The route stage now keeps every other TopMetal1 track (4.56 um).
The second route (commit 145ebe2) wrote its markers after four passes.

::

   Short      Metal4     1536
   Short      TopMetal1   754
   Spacing    Metal4      276
   Spacing    TopMetal1   193
   Spacing    Metal5      181
   Short      Metal5      153

Of the 3,123 markers, 1,562 are Metal4 shapes against ``VDD`` or ``VSS``,
and 745 are TopMetal1 signal wires against each other. Nearly all lie over
the upper macro row and the band above it, between x = 1,000 and 2,250 um
and y = 1,500 and 2,000 um. The SRAMs' supply pins run on Metal4 across the
macro (112 shapes for each), which global routing did not count against the
layer's capacity, so the vertical nets that cross the upper row were given
Metal4 over the macros, where only TopMetal1 is free for them.

A global route for diagnosis only (not part of the flow) kept every other
TopMetal1 track and took 90% of Metal4's capacity over each SRAM. It ended
with 24 overflows in 21 tiles, all over the upper error map macro, and none
where the router stalled. (The region adjustment inflated the Metal4
resource total, which is not read here.)

::

   Metal4        60164619        131756            0.22%             0 /  1 / 11
   Metal5         1437588        334507           23.27%             1 /  1 /  2
   TopMetal1         126464         26361           20.84%             0 /  1 / 11

Two more diagnosis routes took 90% of Metal4 over the line-buffer macros
and 70% over the error map macros (69 overflows), and 80% over every SRAM
(2,898 overflows, mostly on Metal4). The region adjustment is not
monotonic here, and it inflates the Metal4 resource total, so it is no basis
for the flow. A routing obstruction on Metal4 over each SRAM, clear of its
supply pins, is the next thing to try.

The route stage now stops after 12 passes, so that a routed database, a GDS
and a first full sign-off exist, with the violations that the router left.
The bounded route (commit f6f4745) ended its 12 passes at 2,225 violations.
Antenna checking then found 122 nets, and the router's pass after the
diodes went back to 9,128 violations and 4,363 after three passes, because
it reroutes the crowded region again. That route had not ended when this
record was written, so the top has no final database, GDS or sign-off run
from it.
Global routing with the SRAMs' Metal4 capacity taken out and the corrected
TopMetal1 tracks, and room for the crossings over the upper error map macro,
comes next.
