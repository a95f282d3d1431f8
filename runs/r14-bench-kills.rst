r14: two top survivors caught by the bench
==========================================

The release run (r12) left the top's mutant draw at 24 of 30 against a bar
of 26. Two of its six survivors were weaknesses of the bench, and both are
now caught. The design and the draw were not changed. We ran only the
function checks, on commit 169f48d::

   signoff run signoff/pnc_top.toml --only bench,coverage,mutants
   signoff run signoff/pnc_part.toml --only bench,mutants

Survivor 7, the accumulator enable of line 52 (u_part3 lane 1, line 0) stuck
at 0, changes only the residual of that line, and a report shows only the
peak line and its two neighbours. The clear case had lost its pen near line
52 when its last symbol moved to line 9. A sixth symbol now puts the pen on
line 51. Its bit is drawn after the earlier samples, so the first 320 sets
and the first five report words are as before, and the clear run still
catches every mutant that it caught in r12. The mutant moves word 5::

   ERROR 475716.0 ns: case clear report word 5: expected dccf005a (present 1 bit 1 hop 1 pos 13116 mag 90), got dcc7c05a (present 1 bit 1 hop 1 pos 13087 mag 90)

Survivor 23, the first stage of the presetn synchronizer stuck at 1, lets
the pclk domain leave reset one edge early. The bench allowed up to four
cycles from the access phase near presetn and two elsewhere, so the missing
wait state went unseen. The interface note now gives the count exactly, and
the bench holds every pclk-domain access to it: two cycles from the access
phase, and three when the setup phase ends on the first rising pclk edge
after presetn rises. The first access of rstmid and of cfgreset is such an
access, and the mutant fails both::

   ERROR 15061.6 ns: APB access to 000 took 2 cycles from the access phase, expected 3 to 3

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r14
   * - mutants, all draw (top)
     - 24 of 30
     - 26 of 30
   * - mutants, control draw (top)
     - 100%
     - 100%
   * - mutants, all and control draws (partition)
     - 28 of 30, 100%
     - 28 of 30, 100%
   * - coverage (top), lines and branches
     - 99.1%, 98.6%
     - 99.1%, 98.6%
   * - bench, all runs (top)
     - 115 s
     - 128 s
   * - bench, all runs (partition)
     - 24 s
     - 29 s

The clear run grew from 2.1 s to 3.2 s. Most of the rest of the growth came
from runs whose stimulus did not change (stress went from 3.0 s to 6.3 s),
because other jobs loaded the machine during the run. The stall run with the
overfull frame still takes about 99 s of the top's total.

The top's remaining survivors (12, 19, 20 and 32) are those listed in the
test cases' notes. Not run: gate-level simulation, the layout checks and a
whole sign-off, so the release verdict of r12 stands. No run releases presetn
within the bench's 1 ns recovery window of a pclk edge, so the extra cycle
that the note allows there is never exercised. rstmin makes no access whose
setup phase ends on the first edge after a release. Its recovery phase
releases presetn on a falling pclk edge and starts the next access on the
following one, and its other accesses start three to five cycles after the
release, so the bench holds all of them to the count without delay.
