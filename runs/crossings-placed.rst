crossings-placed: crossings and structure on the placed design
==============================================================

The crossings and structure checks were run on the placed DEF of run
place-l3, before routing, with a scratch copy of the sign-off configuration
whose ``files.def`` named ``build/flow/4_place.def``.

A plain run could not read the DEF::

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
   cell referenced (bondpad_70x70) for instance (IO_BOND_pad_e_err_corr)

An early run loads the kit's pad and bond pad LEFs when the design holds
pads; a whole run from a DEF loads only the cells' and the macros' LEFs. In the
scratch copy the two LEFs were given as ``[[macro]]`` entries, which let the
layout be read but made the macros check ask for a Liberty file and a model
for the bond pad and the pads. That configuration was not committed; the
whole run on the routed design will show how the command reads the ring.

With the LEFs loaded, the first crossings run listed every crossing as
unlisted. The entries now in the sign-off configuration came from its drafts,
each with its reason. The second run failed on one item::

   fail reset/rst_n: rst_n to u_control.u_spi_slave.bit_count[0]: stage 1 of 2
   (u_control.u_spi_slave.bit_count[0]) must feed one flip-flop of its own
   clock and nothing else

The SPI domain has no reset synchronizer by design, since SCK runs only during
frames. An entry of scheme ``other`` for ``rst_n`` into the SPI slave, ahead of
the general reset entry, states that reason. The third run passed::

   PASS  crossings    14 of 14 items passed, 41 s

The structure check found only the 8,198 open scan data inputs of the
unstitched chains (``undriven``), which the stitch step removes.
