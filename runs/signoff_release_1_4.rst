Sign-off for release 1.4
========================

The release run of release 1.4 is ``make signoff`` in a fresh clone of the
release commit, with nothing built before it. It rebuilds release 1.0 and
the ECOs of releases 1.1 to 1.4 from the committed files, fills releases
1.3 and 1.4, runs the sign-off command on each of the five, the timing with
fill on releases 1.3 and 1.4, and the project's scripts on each layout.

Release run W15
---------------

W15_TEXT
