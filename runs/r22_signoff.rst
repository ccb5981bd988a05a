#########################################
R22: the core ring spaced for rule TM2.bR
#########################################

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line
wider than 5.0 um where the two lines run side by side for more than
50 um. The core ring's two 10 um lines were 3.0 um apart. A check of that
rule on the filled GDS of commit 88a00fa, whose layout is R19's, reported:

.. code-block:: text

   asrc_chip:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1295.52, 377.12) in asrc_chip, (1295.52, 2215.96) in asrc_chip

Both markers lie halfway along the ring (x = 1,295.52 um is the middle of
its 363.62 to 2,227.42 um extent) and 16 um outside the south and north
core edges, in the middle of the gap between the two lines, where the ring
runs on TopMetal2. Sign-off's DRC passed on R19's GDS. The kit's deck
checks TM2.bR as a separation between all TopMetal2 and those parts of it
that are wider than 5 um. On a probe of two 10 um lines 3 um apart over
100 um, that separation gives no marker, while a 10 um line beside a 4 um
line at 3 um gives one. The deck, and sign-off's DRC with it, therefore
cannot show the rule between two wide lines.

1 Change
========

Commit a6f725a sets the ring spacing to 5.0 um in ``flow/pdn.tcl``. The
ring keeps its 4.5 um offset from the core, so the inner line stays where
it was and the outer line moves out by 2 um, well inside the 73.12 um that
section 8.1 of the specification leaves for ring and pad nets. On R22's
floorplan database the TopMetal2 ring lines are at y = 363.62 to 373.62 um
(VDD) and 378.62 to 388.62 um (VSS) on the south side, 5.0 um apart, and
at 2,204.46 to 2,214.46 um and 2,219.46 to 2,229.46 um on the north side.

2 R22
=====

R22 is ``make signoff`` at 8 threads from a clone of a6f725a into an empty
build folder, every stage rebuilt. Its placed database has the same hash
as that of the CI run of commit 35fa4e5, whose floorplan check gave R19's
figure (``unit_centre`` 474 of 757, 62.6%). Global routing ended with no
overflow and detailed routing with no violation, in 3.15 m of wire.
Before its repair round the design read as follows; R19 is not compared
here, since its logs were lost with the machine that ran it:

.. code-block:: text

   eco before slow setup  -0.023 tns   -0.023 hold  -0.039 tns  -0.104 slew 6+69    cap 2+69    fanout 15+0
   eco before fast setup   1.271 tns    0.000 hold  -0.021 tns  -0.089 slew 0+69    cap 0+69    fanout 15+0
   eco balance core_clk latest 3.040 ns, target 2.840 ns, 113 subtrees delayed with 650 buffers

R19's first balance, for comparison from its record, delayed 107 subtrees
with 620 buffers to a target of 2.831 ns, so R22's routed clock tree is
not R19's. Where the two runs part was not traced.

3 TopMetal2 on a filled GDS
===========================

The repair round changes no TopMetal1 or TopMetal2 shape. R22's routed
database was therefore written to GDS by the flow's merge step and given
seal ring and fill by ``scripts/finish_gds.py``, as the ``gds`` stage does,
outside the run's build folder. A KLayout space check of TopMetal2 at
5.0 um with a parallel run of more than 50 um, keeping the pairs of which
one side bounds a part wider than 5 um, found none on that GDS, on the
drawing layer alone and with the fill added. The same check gives the
3.0 um pair on the two-line probe above and none at 5.0 um. The check was
a one-off KLayout script outside the repository and is not one of the
project's checks.

4 Resampler unit bench
======================

Commit 35fa4e5 adds requests whose exact sum lies on half an output LSB
to the resampler unit bench (``tests/unit/resampler``). A lane that starts
its accumulator from all ones instead of zero on the first tap
(``rtl/mac_lane.sv``) passed every test before. Its 51-bit sum is then one
LSB low, which the rounding at bit 19 hides unless the exact sum lies on
half an output LSB, about one result in 2\ :sup:`19` for the random and
tone inputs of the top-level bench. The new requests use a history of odd
multiples of 2\ :sup:`18` on every channel and all 64 phases at f = 0,
which puts 144 of the 256 results there. The generator stops when fewer
than 32 lie there, as it does (0) with a history of multiples of
2\ :sup:`19`. With that mutant the unit bench fails at four lanes (38
errors), at eight lanes and in Icarus, and without it the bench passes.

5 The round's end and what was not run
======================================

R22's repair round balanced the core_clk tree on the extracted wires in
its last rounds and repaired hold there. The round's own figures after its
second routing, the first of the last rounds, were:

.. code-block:: text

   eco after  slow setup   0.176 tns    0.000 hold   0.083 tns   0.000 slew 0+69    cap 0+69    fanout 19+0
   eco after  fast setup   1.278 tns    0.000 hold  -0.019 tns  -0.031 slew 0+69    cap 0+69    fanout 19+0
   eco register spread core_clk 0.389 ns, window 0.300 ns

The second of the last rounds stopped the run. After its balance, setup
repair and hold repair (4 hold buffers, the last endpoint
``u_spi.address_q[0]``), the legalizer moved 22 cells, one of them by
152.6 um, and the incremental global route of the changed nets ended with
congestion:

.. code-block:: text

   eco balance core_clk latest 3.537 ns, target 3.237 ns, 12 subtrees delayed with 12 buffers
   eco last repair 2: setup -0.008 ns after the balance, repaired to 0.202 ns
   eco last repair 2: hold -0.104 ns, repaired to 0.018 ns on the extracted wires
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco.tcl, 966 GRT-0116

``make signoff`` ended there with an error, before the final database,
the GDS, sign-off and the project checks. No congestion report was
written. Run E9 later repeated the round and traced the moved cell, the
overflow and the round's late core_clk registers (3.54 ns against R19's
final 3.067 ns) as far as ``runs/e10_tree_stage.rst`` (section 4) gives
them. No layout with the
5.0 um ring has run through sign-off, so the design's figures stay R19's
and the README lists TM2.bR as a known issue of R19's layout.

The table compares R19 with R22 where R22 has a figure.

==================================  ============  ===========================
Figure                              R19           R22
==================================  ============  ===========================
core ring spacing                   3.0 um        5.0 um
TopMetal2 pairs under 5.0 um        2 (TM2.bR)    0 (routed database, filled)
``unit_centre`` at placement        62.6%         62.6%
global route overflow               0             0
router violations                   0             0
first balance, core_clk             620 buffers   650 buffers
worst setup, slow                   +0.055 ns     +0.176 ns (round, not final)
worst hold, fast                    +0.040 ns     -0.019 ns (round, not final)
repair round                        ended         stopped (GRT-0116)
==================================  ============  ===========================
