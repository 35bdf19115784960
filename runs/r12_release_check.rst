Release check: make signoff from a clean checkout of the release commit
=========================================================================

Run r11 was made on commit 4d06c21, and the release commit da45465 (tag
``v1.0``) then added its records and documents. This run is one more
``make signoff`` from a clean checkout of da45465 itself, with an empty
``build/``, to show that the release rebuilds to the layouts and verdicts
that r11 recorded.

It took 2 h 7 min and gave the verdicts of r11:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every one of the 103 netlists, databases, DEF, GDS, SPEF, LEF and Liberty
files that the two runs built (synthesis, every stage of both levels and the
partition's views) has the same content as in r11. The sign-off reports of
both levels hold the same figures, the RTL simulation's run time aside, and
the same result for every check. ``--record`` wrote ``runs/signoff.csv``
byte for byte as committed. Every own check passed again, and its reports
and log lines are those of r11 but for run times. The lane table it wrote
differs from the committed one only in the two lines that name the layout's
commit (da45465 for 4d06c21).

``make handoff`` in the same checkout wrote 25 files. Against the manifest
of r11 in ``runs/handoff_manifest.txt``, 24 have the same size and checksum.
The 25th is the lane table, whose size is the same and whose two lines that
name the layout's commit differ.

The top's release run
---------------------

``signoff run --release`` on the top of r11's checkout, started while this
run and a landing check shared the machine, failed more than the open
items: its timing audit ran past the 60 minutes that a patience of 3 allowed,
so the clocks, sdc, constrained, exceptions and record items failed with it.

::

   error run: openroad had not finished after 60 minutes (patience = 3
   triples every time-out)
   SIGNOFF FAIL thermal_tm (not signed off): 22 passed; failed: parasitics,
   slack, clocks, electrical, sdc, constrained, exceptions, record

With a patience of 5 for the top, set in that checkout's working tree and
then committed as f4e7ff5, the same release run on the same layouts finished its two audits in 49 and 53 minutes and failed
only on the three open items, as a release allows nothing open:

::

   PASS  record       19 of 19 items passed
   SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed: parasitics,
   slack, electrical

The partition's release run of r11 gave SIGNOFF PASS (28 passed).
