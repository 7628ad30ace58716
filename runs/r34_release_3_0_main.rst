Run r34: release 3.0 signed off from main with the bank depth as a parameter
============================================================================

With the bank depth a parameter of the RTL, the long-pattern levels' flow,
the depth patch's check and the gate proofs at both widths in main, a fresh
clone of commit 6586db9 into an empty build folder ran ``SIGNOFF_JOBS=6
make signoff`` (7,228 s). It built release 3.0's levels, signed off its
four configurations and ran every project check at both grades. Figures
were not recorded (``runs/signoff.csv`` is run r30's, and the record check
compared the run with it). Neither ``signoff run --release`` nor ``make
handoff`` was run, since release 3.0 is c581e33.

Both levels came out as release 3.0's, byte for byte:

==================================  ==============  ==============
File                                run r30         run r34
==================================  ==============  ==============
``ed_lane`` synthesized netlist     bffa3dfb        bffa3dfb
``bungay_ed`` synthesized netlist   4843da30        4843da30
``ed_lane`` final DEF               36a414f8        36a414f8
``bungay_ed`` final DEF             abc091b7        abc091b7
==================================  ==============  ==============

.. code-block:: text

   ed_lane: SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   bungay_ed: SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults
   ed_lane_133: SIGNOFF PASS ed_lane_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   bungay_ed_133: SIGNOFF PASS bungay_ed_133: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: FAIL (2 steps)

Of 58 steps, 56 passed. Timing, drop and power equal run r30's (setup lane
+0.984 and +0.176 ns, top +0.963 and +0.155 ns, hold +0.100 and +0.058 ns;
full load 59.8207 mW, lanes disabled 3.4994 mW, one lane 15.2706 mW at
120 MHz). The new checks passed at both grades: ``bank-depth`` (209 and
111 s) and ``bank-depth-fault``, and ``gate-proof`` in both configurations
(321 s at each grade).

The two failing steps were ``gate-proof-fault`` at each grade, on the fault
case ``log_write`` at the long-pattern widths. The proof failed ``held``
from reset at step 9 as it must, but the prover had recorded the base
case's YAML witness (``trace.yw``) where the check looked for
``trace.vcd``. Commit bd1102c takes either witness file, and the whole
``make gate-proof-fault`` then passed on a fresh clone of 1e7276a at both
grades (676 and 670 s; every term fault, the induction and request
cases and the width case failing as they must, in both configurations).

The RTL's new text changed the sign-off command's draw of mutants, so
coverage and survivors differ slightly from run r30's:

==========================  =====================  =====================
Figure                      run r30                run r34
==========================  =====================  =====================
``ed_lane`` mutants         100% and 80%           100% and 80%
``bungay_ed`` mutants       100% and 90%           100% and 90%
``ed_lane`` coverage        100% and 99.18%        100% and 99.18%
``bungay_ed`` coverage      99.27% and 98.96%      99.20% and 98.79%
==========================  =====================  =====================

The lane's four control survivors are three of run r30's and the floor of
``legal_length`` in the lane's registers stuck at 1, in place of
``flush_search`` stuck at 0. The depth patch's ``long_patterns`` test fails
on it (run r33). The top's two survivors are run r30's.
