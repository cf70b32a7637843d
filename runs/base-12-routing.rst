Base run 12: routing of the current RTL with the reworked clock tree
===================================================================

Base-12 is ``make THREADS=8 signoff`` in a scratch worktree at becdf23 (RTL
of 990ba86), started from base-11's databases through the clock tree, so it
begins with global routing. It is the first run of the current RTL and clock
tree to reach detailed routing.

Global routing
--------------

With 0.45 and 0.35 of met1 and met2 taken off and met3 and met4 whole, global
routing ended with no overflow after 28 extra iterations, in 5 minutes 29
seconds::

    met1            519143        302386           58.25%             0 /  0 /  0
    met2            629437        330511           52.51%             0 /  0 /  0
    met3            735948        298787           40.60%             0 /  0 /  0
    met4            516112        158954           30.80%             0 /  0 /  0
    Total          2400640       1090638           45.43%             0 /  0 /  0

Setup on global-route parasitics was -0.146 ns (8 endpoints) and hold
-0.049 ns (14 endpoints), against +0.030 and +0.038 ns after the tree. Antenna
repair at global routing (5 iterations, ratio margin 30) found 3,114 nets
over a ratio at first and put in 20,424 diodes on 2,919 nets (662 nets got
more than ten), and setup then read -0.997 ns (16 endpoints) and hold -0.061
ns (49 endpoints). The worst path after the repair runs through
``place42821``, a ``buf_2`` that drives 278 fF with 2.11 ns of slew, on a net
that carries no diode; electrical repair is left to the ECO stage.

Detailed routing
----------------

The router converged with no violation after its iteration 28, in 3 hours 11
minutes at 8 threads (iteration 0 started at 11:04), with 7.95 m of wire and
1,232,895 vias::

    detailed routing: violations after each iteration: 104742 59540 55287 17345
    6977 3798 2795 2163 1753 1490 771 376 248 183 156 143 128 128 62 27 22 20 20
    15 15 15 7 7 0

    Total wire length on LAYER met1 = 2351212 um.
    Total wire length on LAYER met2 = 2476677 um.
    Total wire length on LAYER met3 = 2086323 um.
    Total wire length on LAYER met4 = 1039194 um.

Base-9d, on the frozen RTL's netlist with base-7's tree, converged after
iteration 22 in 2 hours 8 minutes; base-12 followed it closely to iteration 9
(1,490 against 1,289) and cleared the last few hundred more slowly.

The routed wires then broke an antenna ratio on 188 nets (235 pins). The
stage's first antenna round put in 875 diodes and the router converged again
after 22 iterations, in about 70 minutes::

    detailed routing: violations after each iteration: 11751 3817 3251 2004 1423
    1061 792 640 578 528 219 161 99 69 59 58 58 58 13 13 13 0

47 nets (50 pins) still broke a ratio, and the second round put in 391
diodes and routed again (3,642 violations after its first iteration, 97
after its eleventh) when this record was written, so the stage had not saved
its database; the ECO stage and sign-off of base-12 are still to
come. Base-9d's first round went from 208 to 42 nets in 17 iterations.
