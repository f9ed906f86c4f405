Release 1.6: the reset release and six columns
==============================================

Release 1.6 mends the AHB slave's handling of both resets released together
and of ``hresetn`` with a transfer queued, and gives six columns a second
spare slot in the register file, so that every offered column count scores a
group in 1,771 cycles. The first two change the netlist, so both layouts were
laid out again (runs R13 and R14, ``r13_reset_release.rst``). The compact
layout's clock tree is bounded at 0.12 ns of skew in place of 0.15 ns.

R13 and R14 were recorded by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone at ``175c448`` in 49 minutes: SIGNOFF PASS for ``hog``,
``hog_135`` and ``hog_compact``, 29 checks each.

``make release`` from a clean clone of the record commit ``ff53a14``, beside
the locked limits and with an empty build folder, built both layouts side by
side, ran the project's checks on each and the sign-off command on the three
configurations side by side under the release bars. It ended after 40 minutes
with every configuration signed off and each figure within the record, and
the routed DEFs byte for byte the record's::

  chains: 4 with [1527, 1528, 1527, 1532] scan flops
  spare cells: PASS, every register within 250 um of a cluster
  scan shift passed: 6114 flops in 4 chains
  244 ports, 35 rows, 0 failures
  func and shift: 0 failures
  SIGNOFF PASS hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hog_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hog_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chain, spare and scan lines came once for each layout, and the port
checks passed at each grade of each layout.

After the release
-----------------

CI on the record commit failed its spare check on the main layout's global
placement: one normalizer register stood over bank 5, 283 um from the nearest
cluster, before legalization. From ``a513a07`` CI checks the reach on the
detailed placement instead, where every register lies within 220 um (main)
and 239 um (compact) of a cluster. The layouts and the release's figures do
not depend on it.

Not run
-------

The kit's extra DRC rules were not run on either layout. The density rules,
run apart from the release (runs R13g and R14g), fail on both layouts without
fill, as in every release.
