=======================
Metal spacing record 2
=======================

Metal spacing record 1 found, on top run 37's GDS, 8,170 M3 gaps of
21 nm between the short edges of the spine's supply via pads and a signal
wire (the kit's manual asks 25 nm for a tip beside a side, ``M3.S.2``) and
the north-end gaps under 18 nm where the finished top's ``M3.S.1`` marker
at (115.018, 852.930) um lay. This record holds sign-off's own run of the
spacing deck, the keep-outs that the ECO's route now holds beside the
pads, and the ECO on top run 37 with them. All runs were in the build
folder of record 1 (``/var/cache``), on eight threads.

1. Sign-off runs the spacing deck
=================================

Sign-off 1.6d runs a project's own KLayout decks (``[decks] own``) on the
whole GDS, not on its sampled windows, and fails on any marker
(``own/DECK/RULE``). ``signoff/cfm_bank.toml`` and
``signoff/cfm_top_common.toml`` (both top configurations) now list
``scripts/metal_space.drc`` there:

=====================================  =====================================
Run                                    Result of ``--only drc``
=====================================  =====================================
Bank run 24's GDS                      ``PASS``, ``own/metal_space``: 15
                                       rules ran, no marker (534 s, four
                                       jobs; the deck ran on one thread)
Bank run 24's GDS with two M3 boxes    ``FAIL`` on ``own/metal_space/M3.S.1``
100 nm square, 10 nm apart, added at   and ``M3.S.min``, one marker each at
(0.30, 0.30) um (a configuration       (0.40, 0.35) um
outside the repository)
=====================================  =====================================

``make signoff`` therefore no longer runs the deck itself on each level;
it runs the deck's self-test (``make own-metal-space-test``), which stays
in CI. ``scripts/metal_space.py`` still runs the deck alone on one GDS.

2. The gap and the keep-outs
============================

The top's grid joins its M2 rails to the M5 straps through a stack of
generated vias, whose M3 boxes are 90 x 28 nm (``VIA23``) and 80 x 34 nm
(``VIA34``): 37,553 stacks. The technology LEF gives the router an
end-of-line rule only for edges under 25 nm, so it holds the 28 and 34 nm
edges of those boxes to M3's 18 nm, and the track beside each column of
stacks carried signal wires 21 nm from every pad.

``stack_keepouts`` (``flow/eco_keepout.tcl``) puts an M3 routing
obstruction over each supply via box with an edge of 36 nm or less,
standing 7 nm (25 less 18) out of each short edge: 75,106 obstructions on
the top, two for each stack. A signal that keeps 18 nm from an
obstruction keeps 25 nm from the pad. The ECO's routes
(``flow/eco_route.tcl`` and the third round, ``flow/top_eco_keepout.tcl``)
hold them while the router works and remove them before the database is
written (``CFM_STACK_KEEPOUT_LAYERS = M3`` and
``CFM_STACK_KEEPOUT_SPACING = 0.025`` in ``flow/cfm_top/eco.mk``).

The first ECO route with the keep-outs alone was stopped in its third
pass. The router kept the wires of the nets that the ECO had not touched,
even beside an obstruction: its M3 spacing violations went from 8,615
after the first pass to 8,506 after the second, 20 minutes a pass, and it
had stopped once on a pin without an access point (DRT-1231) and begun
again.

``flow/stack_nets.py`` (run with ``openroad -python`` before the ECO's
route) lists every signal net with an M3 wire or via box closer than
18 nm to such an obstruction, by Euclidean distance between boxes; the
route script drops those nets' wires before routing. On top run 37's
final database it listed 1,180 nets (26 s), on the ECO's repaired
database 1,161.

3. The ECO on top run 37 (ECO round 4)
======================================

``make top-eco3`` ran from top run 37's final database with
``make -o`` on that file, since the build's bank is now bank run 24 and
top run 37 was built on bank run 23's views, so the stage keys ask for a
new top. A stray run of the stage keys rewrote the build's top synthesis,
floorplan and placement files from bank run 24's views before it was
stopped; top run 37's tree, route and final files, which the ECO reads,
are unchanged. The ECO's timing reads bank run 24's views.

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Patch and route violations           as before; 4 nets of top run 37's route
                                     report routed again
Repair                               12 cells new, 215 nets changed or new
Nets near the pads                   1,161 lose their wires
Detailed route                       2 h 38 min, 17,003 violations after the
                                     first pass, 4,457, 3,292, 710, 395 after
                                     the next four, 34 at the end
Swap (second round, flow's           setup -17.0 ps before, 34 cells to SLVT,
extraction, slow corner)             +5.4 ps after; hold +0.9 ps
===================================  ==========================================

The 34 violations that the route left all lie at the north end, within
x 103.9 to 114.7 um and y 844.0 to 854.3 um, among the AXI slave's
nets beside the spine's stacks there:

* 6 M3 spacing violations between a signal and a supply stack, under
  18 nm: ``u_defect_irq/_0907_`` to VSS at (109.425, 852.103),
  ``u_axi_regs/_0583_`` to VSS at (109.425, 854.263),
  ``u_axi_regs/_0590_`` to VSS at (109.425, 845.623),
  ``u_axi_regs/_0605_`` to VDD at (109.617, 851.833), ``net1084`` to VDD at
  (109.617, 848.593) and ``net36650`` to VSS at (109.368, 851.549) um;
* 22 M3 violations between a signal and a keep-out (2 of them shorts),
  which become gaps of 18 to 25 nm or less once the keep-outs go;
* 5 M2 items at one place between ``u_axi_regs/_1201_`` and ``net27306``
  (110.588, 853.038) and one V5 cut spacing on ``cmd_data[35]`` at
  (112.104, 845.632) um.

The third round (keep-outs over the six supply gaps, two rounds at most)
started on the second round's database. Its first route was killed by the
kernel for want of memory at 60% of its first pass (39 GB), while the
whole-layout check of section 4 ran beside it on four threads; it was
started again alone and was running at this record's commit. Its
outcome, the finished top's GDS and its sign-off are not recorded here.

4. The whole-layout check on the ECO's GDS
==========================================

``scripts/metal_space.py`` on the ECO's first-round GDS
(``eco/6_final.gds``, four threads), against top run 37's:

==========  =============  ===============
Rule        Top run 37     ECO round 4,
                           first round
==========  =============  ===============
M1, all     0              0
M2.S.min    0              1
M2.S.4-5    0              1
M3.S.min    1              6
M3.S.1      0              0
M3.S.2      8,170          16
M3.S.3      0              0
M3.S.4-5    0              0
All         8,171          24
==========  =============  ===============

All 24 lie at the north end, where the route left its violations. The six
``M3.S.min`` markers are the six signal-to-supply violations of section 3
(gaps of 15 nm at x 109.433 and y 845.640, 852.120 and 854.280, of 3 nm
at x 109.619 and y 848.610 and 851.850, and of 14 nm at (109.377,
851.556) um); the two M2 markers are the M2 violation at (110.596,
853.047) um (17 nm); the 16 ``M3.S.2`` markers are pads 21 nm (and at the
six supply gaps, less) from a signal on the columns x 109.3 to 109.6 and
114.7 um, where the route left a signal against a keep-out. No gap is left
beside the spine's pads elsewhere.

5. What stands
==============

The keep-outs clear the gaps beside the spine's pads wherever the router
has room; at the north end the AXI slave's nets have none, with or
without them, on every route since top run 26. That needs room made at
placement (the slave's cells spread from the stack columns there, or the
columns kept clear of its pins), and so a new top run; none is made here.
