..
   ============================================================================
   README.rst  Release 1.1 functional ECO, kept outside the build
   ============================================================================

Release 1.1 functional ECO
==========================

These are the patches, make rules, stage scripts and sign-off configuration
of the functional ECO that added STATUS bit 9, TABLE_CLIPPED, to the routed
database of release 1.0. Release 1.2 folded the change into the main
sources and built the block again from synthesis, so no later layout needs
them. They are copies of the files at commit 9aa62a0, release 1.1, and they
run only there, at their own paths (eco/, flow/, scripts/ and signoff/ of
that commit), with ``make signoff`` of that commit. Neither the build nor
CI of this tree reads them.
