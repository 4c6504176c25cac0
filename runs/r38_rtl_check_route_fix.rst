The top's three failed checks of run Y, and run Z
=================================================

Run Y's top ended SIGNOFF FAIL on rtl, antenna and electrical besides its
two tool rows (run record r37). On 2026-12-29 the cause of each was read
from run Y's reports and databases and answered in the RTL or the flow, and
main was laid out again from a clean clone (run Z). This record gives the
causes, the trials and the run.

RTL check
---------

The check failed 1,363 of 6,140 registers' next states and 91 of 3,996
macro inputs (``u_error_map.u_em0`` and ``u_em1``, ``A_DIN[55]`` to
``A_DIN[63]`` but 62), and noted 194 registers of the RTL and 34 of the
final netlist without a partner. It was run again alone
(``signoff run --only rtl``) on a database that holds run Y's synthesized
netlist linked and unplaced, with the same result in 367 s, so the layout
steps play no part.

The record of the pair closed last and a record to be written again were
kept in 64-bit registers (``closed_record``, ``rewrite_record``). Bits
63:55 of a record are always zero, so those 18 registers load only zero or
their own value. The flow's synthesis removed them (run Y's ``synth.v`` has
none). The check's own reading of the RTL, run as its script in its folder
has it, kept all 18 (``u_error_map.closed_record[55]`` and up in its
netlist), and the registers and macro inputs behind them could not be
paired.

The error map now holds bits 54:0 of both records (commit 7237cbd; plan,
section RTL freeze). On a netlist synthesized from it, linked the same way,
the check passes every item: 6,191 of 6,191 registers' next states, 3,996 of
3,996 macro inputs, 182 s. A trial that also gave ``lb_read``'s
``abort_next_index`` register a load enable (it merges with the error map's
``status_pair``, a copy of the same index) passed as well, and was not
kept, since the record change alone passes. The top's bench and coverage
pass on the changed RTL (20 of 20 items, 3 of 3), and so does its mutant
draw (a CI dry run of commit e2b5a37 from a clean clone with an empty
HOME: 20 passed, 0 failed).

Antenna and transition repair after the clock ECO
-------------------------------------------------

The antenna failure was ``cclk`` on Metal5 at ``clock_eco_delay38488/A``
(ratio 211.80 against 200), a delay cell that the clock ECO's second pass
put on the ``cclk`` root net and routed without the antenna stage's
repair; the strict deck's marker on the top's GDS (212.4 at 70.82,
1309.18) is the same pin. The transition failure was two pins at 1.036 ns
on ``scan_in[12]``: the port lies on the south edge under ``u_link3``, and
its net went round the partition's far side and back along its north edge
to the scan delay cells above the pin, 2,019 um on Metal2 and Metal3. The
antenna stage's transition repair reads only nets that a cell drives, and
left it. Run record r37 put these two pins on a hold buffer of the clock
ECO's hold repair; the buffer (``hold38323``) is already in the antenna
stage's database, from the eco stage's hold repair, and what breaks the
limit is the port's route.

A ``route_fix`` stage now follows the clock ECO's second pass (which writes
``clock_eco_2.odb``) and writes ``clock_eco.odb``. It extracts the routes in
an OpenROAD session of its own, strengthens drivers near the transition
limit as the antenna stage does, puts a ``sg13g2_buf_8`` on the sites
nearest to an input port whose net is near it, puts a diode or a buffer
beside each pin within 10% of its antenna ratio, routes only the nets that
change, and reports what is left on the new routes extracted apart. The
antenna stage and this stage share the antenna figures that
``check_antennas`` lacks (``flow/badajoz/antenna_setup.tcl``).

Trial on run Y's clock ECO database (commit 310d7fc's scripts, 8 threads):
two port buffers on ``scan_in[12]`` and ``scan_in[13]``; three diodes
(the ``cclk`` delay cell, and the two buffers' inputs, at 231.58 and 225.11
on Metal4); then no pin over its antenna limit by OpenROAD's count and no
pin over the transition limit on the final routes, whose ``scan_in[12]``
took the partition's near side (1,480 um). Under a partition the port
buffer stands beside or above it, so the gain there is that of the new
route only.

The repair stage therefore puts the scan delay cells of a partition's scan
input at the partition's corner nearer to the pin, so that the nets from
the port and to the pin rise beside the partition. On run Y's global-route
database the worst of those nets fell from 1.83 to 1.31 ns at that stage
(both over the limit there, as before; the later stages' repairs take
them under it), with 15 delay cells instead of 27, and the worst hold of
the partitions' scan inputs at 0.122 ns against a target of 0.1 ns.

The three rows of ``signoff/pending`` stay, with the repairs named in
their reasons, until a sign-off run judges them.

Run Z
-----

``make signoff RUN=Z`` from a clean clone of commit e2b5a37 with an empty
build folder, from 04:02 UTC on 2026-12-29.
The clone was brought to commit 98f58a8 (README, pending and this record
only) at about 04:10, before any sign-off step.

- The partition's layout is identical to run Y's (the same ``final.def``
  and Liberty views, by checksum); its flow and RTL did not change.
- The top: synthesis, 15 scan delay cells in the repair stage (27 on run
  Y), routing, and the eco stage at +0.123 ns of setup and +0.062 ns of
  hold on its own figures (run Y: +0.065 ns, +0.013 ns), at 06:04.
- The antenna stage's first transition round strengthened one driver and
  routed the whole block again. Its second round resized
  ``cross_launch_4`` (``sg13g2_buf_8`` to ``sg13g2_buf_16``) and stopped
  with ``[ERROR EST-0104] inconsistent parasitics state`` at about 06:26.
  ``make signoff`` went on to the partition's sign-off and the hand-off
  steps, which failed for want of the top's layout.
- Both rounds left the scan inputs' port nets (``route_diode_2_0/A``,
  ``hold38073/A`` and others) over the limit with the 5% margin: 1.28 ns
  before the round's full route and 1.10 ns after it, against 1.09 ns on
  run Y. The new place of the scan delay cells did not bring these nets
  under the limit by itself; the ``route_fix`` stage is what would.

Commit eaa9ee0 keeps one transition round in the antenna stage. The stage
was started again in run Z's folder at that commit at 08:47 (``make
build/flow/badajoz/antenna.odb``, from the same eco database). Its one
transition round strengthened one driver and routed the block again; its
first antenna round then placed 173 diodes, one of them
(``antenna_fix_0_164``, beside ``wire34334/A`` at ratio 257.84 on Metal3)
off the rows, and ``check_placement`` stopped the stage with DPL-0033 at
about 09:12. The diode site search of ``flow/common/pin_diodes.tcl`` is not
yet mended, so neither the clock ECO passes, ``route_fix``, the final stage
nor the sign-offs have run on main. A session's time was lost to interruptions while run Z was
unattended; the failure was seen only at 08:45.

