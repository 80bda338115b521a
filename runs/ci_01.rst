===============================
ci_01: CI steps side by side
===============================

1. Cause
========

CI ran its twelve steps one after another and took 36.5 minutes on a clean
clone of the first full pass, against an aim of 30. The layout checks of
the sign-off command on the routed layout took about 15 minutes of it, and
the function checks (mutants and coverage, about 7 minutes) waited for
nothing but ran before synthesis all the same.

2. Change
=========

``make ci`` now starts the steps through a make of its own with four jobs.
Mutants and coverage run beside synthesis and the layout flow, and every
check of the routed layout starts once the flow has passed. The layout
check takes eight jobs, because it runs mostly alone at the end. Each step
writes its log and result to ``build/ci``, the console shows each log whole
when its step ends, a step whose input step failed is counted as failed
without running, and the last line still counts the steps. Every check that
CI ran before still runs. The stage stamps of synthesis and the layout are
written under a name of their own in each make process, because two steps
may check the same stamp at once.

3. Results
==========

Both runs below are ``bash .ci/run`` with an empty home folder on a clean
clone. The first ran at commit 954a3e1 while three other layout and mutant
runs shared the machine; the second at commit 6850d4d with nothing else
running. Times are each step's wall time.

=================  ==============  ==============
Step               954a3e1         6850d4d
=================  ==============  ==============
synth              14 s            16 s
coverage           38 s            36 s
mutants            383 s           313 s
flow               322 s           326 s
equiv              33 s            24 s
early              221 s           155 s
layout-check       1,572 s         1,366 s
floorplan-check    9 s             28 s
reset-sim, test    3 s, 3 s        3 s, 4 s
scan-sim, test     12 s, 12 s      11 s, 10 s
Total              1,911 s         1,711 s
Verdict            12 passed       12 passed
=================  ==============  ==============

The second run took 28.5 minutes, under the 30-minute aim. Synthesis, the
flow and the layout check follow one another and take 28.5 minutes of it
together, so the layout check sets the total. Within it the exception,
constraint and SDC checks end at about 1,120 s and routing at 1,360 s.

4. Open
=======

* The margin to the aim is 1.5 minutes, and a loaded machine or a slower
  layout check would cross it. The layout check cannot start before the
  routed layout exists.
