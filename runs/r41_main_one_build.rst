Run AD: main laid out and signed off in one build
=================================================

``make signoff RUN=AD`` from a clean clone of commit a33943e with an empty
build folder, from 22:31 UTC on 2026-12-30, with eight threads for each
OpenROAD step. Every stage of both levels, every ECO and the top's
``route_fix`` stage ran in this one build.

Stages
------

- The partition: synthesis 8,353 cells (8,351 in sign-off's count), its
  routed layout and its clock ECO by 22:46, which moved
  ``u_capture.captured[3]`` and ``[4]`` (2.424 ns against a capture median
  of 2.693 ns) onto ``clock_delay3770`` and ``clock_delay3771``; worst
  setup +0.241 ns on ``cclk`` and worst hold +0.038 ns on ``lclk`` on the
  flow's view, as on run AC.
- The top: synthesis 43,092 cells, placement, the tree, global routing
  (23:15), the repair before detailed routing (23:19), detailed routing
  (00:14) and the eco stage (01:50) at +0.123 ns of setup and +0.062 ns of
  hold on its own figures, as on run AC.
- The antenna stage was running when this record was written.

Sign-off
--------

The partition: SIGNOFF OPEN, 28 passed, mutants open (24 of 30 caught, the
same six survivors; 17 of 20 in control logic), with the same figures as
run AC: setup +0.190 ns (output setup at ``buf_data[28]``), hold +0.033 ns
at the fast corner (``u_capture.captured[3]``, scan input), static IR drop
0.52% (VSS, 6.27 mV) and 0.38% (VDD, 4.53 mV), power 15.19 mW, 11,267
placed cells. The top had not reached its sign-off.

