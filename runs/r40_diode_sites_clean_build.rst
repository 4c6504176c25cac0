Diode sites clear of hard blockages, and a clean build of main
==============================================================

Cause of the stop in the antenna stage
--------------------------------------

Run Z's antenna stage placed 173 diodes in its first round, and
``check_placement`` then failed with DPL-0033 on one of them,
``antenna_fix_0_164``, beside ``wire34334/A`` (run record r38). The diode
site search of ``flow/common/pin_diodes.tcl`` (``diode_row_spans``) took
the spans of each row from the placed cells only. The top also has hard
placement blockages over rows that stay in place: the partition row, from
y = 0 to 10.08 um above each partition, and the pockets beside the error
maps (``flow/badajoz/floorplan.tcl``). The legalizer's grid holds no valid
site on a row that such a blockage covers even in part, so a diode put
there is off the rows for ``check_placement`` (DPL-0004, then DPL-0033).

Commit 75a79ec makes each hard blockage take its span on every row that it
touches, as a placed cell does. ``tests/cases/diode_site_blockage.tcl``
builds a 60 x 60 um block with a hard blockage from y = 0 to 20 um, which
ends in the middle of a row, and a buffer placed two rows above the point
asked for, which lies inside the blockage. It places a diode by the search
and runs ``check_placement``. With the previous ``pin_diodes.tcl`` the
diode lands at (29.28, 15.12) and the check fails with DPL-0004 and
DPL-0033; with the fix it lands at (29.28, 22.68) and the check passes.
``make test-diode-sites`` runs it, and CI runs it as a step.

The fix changes where the search may put a diode, and nothing else: the
antenna stage's transition round, its rounds of diodes and its routes are
as before.
