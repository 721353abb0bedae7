==========================================
R03: CI on a clean clone
==========================================

``.ci/run`` was run on a fresh clone of main at commit faa006e, beside the
locked files, with an empty home folder. It passed every step in 555 s, well
inside the 20 minutes aimed at. The steps and their times are given in the
next table.

=================== ========= ==================================================
Step                Time      Content
=================== ========= ==================================================
function            95 s      signoff: lock, design, bench, coverage, mutants
place               219 s     synthesis, floorplan, global placement (CI mode)
gate                29 s      placed-design gate on the floorplan and scan plan
gate_cases          135 s     five bad cases, each rejected
early               77 s      signoff --early on the placed database
=================== ========= ==================================================

The early run timed 83,359 endpoints in the three modes, with 27 exceptions
covering 992 endpoints and the longest bound at 11.356 ns. It passed lock,
placement, sdc, constrained and exceptions, which is the most an early run
can give (SIGNOFF PARTIAL).

The same steps on later commits took 605 s (01908e0) and 667 s (43fb9a5).

Global placement in CI runs without the timing-driven and routability-driven
modes. The full flow keeps them, and took 32 minutes for that step alone in
run R02.
