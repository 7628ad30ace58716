Release 2.1's ECO
=================

These are the scripts and patches of release 2.1, the history flags of
L_STATUS made in metal alone on release 2.0's routed lane. Release 3.0 made
the flags ordinary registers of a new base layout, and release 3.1 lays out
only the top again, so no current layout needs them. They run at commit
7374d18 (run r28), whose Makefile includes ``eco/eco.mk`` and whose tree
holds the ECO configurations that they sign off. The current Makefile and CI
do not include or run them. Release 1.1's ECO of release 1.0 is in the tree
of commit fe74535 (run r16).
