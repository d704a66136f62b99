Sign-off for release 1.2
========================

Run W11 is the release run of release 1.2: ``make signoff`` in a fresh clone
of the release commit, with nothing built before it. It rebuilds release 1.0,
release 1.1's ECO and release 1.2's ECO from the committed files, runs the
sign-off command on each of the three, and runs the project's scripts on each
layout. Its results are added here once it has run.
