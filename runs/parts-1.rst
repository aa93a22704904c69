parts-1: release 1.3 rebuilt in a tree that holds the four-lane build
=====================================================================

The test of review row Z1: one working tree builds both parts, and the
four-lane build leaves the three-lane one as released.

In one tree at commit ``ffa930e`` (the testbench's changes of the next step
uncommitted beside it), the four-lane part was synthesized at 18:47
(``make synth PART=blanes_corr24``) and laid out to its final GDS at 19:10
(``make final PART=blanes_corr24 THREADS=8``) in ``build/blanes_corr24/``,
while the three-lane ``make final THREADS=4`` ran in ``build/``: its
synthesis at 18:46, release 1.2's base rebuilt from commit ``a536508`` and
checked by 19:05, then the metal-only change proved, routed and finished from
19:08 to 19:13.
A first attempt of the three-lane change stopped at its patch with
``PART_LANES is not set``, because that make had been started before the
flow's part settings were committed; it was started again.

The three-lane synthesized netlist is byte for byte release 1.3's
(sha256 ``6c1f734ee30de935``), and the metal-only change was proved against
it, not against the four-lane netlist::

   equivalence: PASS for build/eco/8_patch.v
   cross-copy: 614 pins moved, 476 new or rewired nets, 0 nets left with no pin, 159 spare cells put to use, 119 base cells rewired

The final DEF and netlist have the checksums of release 1.3's closing run,
signoff-whole-10, and the GDS equals that run's on every layer::

   c92575cd5ae4342b  build/flow/7_final.def   (signoff-whole-10: c92575cd5ae4342b)
   d8675161728d45e6  build/flow/7_final.v     (signoff-whole-10: d8675161728d45e6)

   reference signoff-whole-10's build/flow/7_final.gds
   candidate build/flow/7_final.gds
   cell tree: same
   no difference on any of 57 layers
   gds_compare: PASS, no difference outside the free layers

The checksums are the first 16 hexadecimal digits of sha256, and the GDS
comparison is ``scripts/gds_compare.py`` with no free layer.
Each part's pinout check runs in its own whole sign-off run.
