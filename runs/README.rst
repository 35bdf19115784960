Runs
====

``runs.csv`` holds one row for each level of each run that decided
something: the stage reached, worst setup slack and its total, worst hold
slack, global-route overflow, router violations and area (standard cells at
synthesis and placement, all placed instances with fill at the final stage),
with its record. Slack is the flow's own, at the slow corner for setup and the
fast corner for hold. A blank cell was not recorded by that run. A commit
marked as working tree had uncommitted changes that its record lists. A
stage marked FAIL names the check that ended that run.

``handoff_manifest.txt`` lists the files that ``make handoff`` wrote from the
layouts of run r11 (release 1.0), with their sizes and checksums,
``handoff_manifest_1.1.txt`` those of run r14 (release 1.1) and
``handoff_manifest_1.2.txt`` those of run r18 (release 1.2),
``handoff_manifest_1.3.txt`` those of run r20 (release 1.3),
``handoff_manifest_1.4.txt`` those of run r21 (release 1.4) and
``handoff_manifest_1.5.txt`` those of run r22 (release 1.5).
