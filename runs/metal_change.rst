Release 1.2: the change in metal
================================

Release 1.2 changes release 1.1's routed slice and top in metal alone
(specification, section Release 1.2). The change is the stage
``flow/metal/eco.tcl`` on release 1.1's ``final.odb`` of each level and
revision, with the level's ``metal_change.tcl`` mapping the new logic onto
spare gates. These runs developed it on the databases of release 1.1's
release run (runs 96 to 101), and runs 102 to 105 recorded the figures of
the changed levels with ``signoff run --record``.

Mapping onto the spares
-----------------------

The first mapping took, for each gate of a detector, the nearest free spare
that could serve it. The gates of one detector then fell into three or four
clusters, and a path of chain a's I part went back and forth five times
between clusters about 45 um apart. The flow's own timing of the changed
slice (base) read:

::

   spare_6_5/Y (NOR2x1)      138.38   567.19 v
   spare_11_4/Y (NAND2x1)    166.13   733.32 ^
   spare_6_6/Y (NOR2x1)      161.52   894.84 v
   spare_11_9/Y (OAI21x1)    144.93  1039.77 ^
   ...
   -135.59   slack (VIOLATED)

Each detector now takes a pair of whole clusters, chosen as the pair with
the least sum of its distances to the part's crossing registers and to
each other, over every order of the four parts. One cluster reads bits 1 to
4, 9 and 10, the other bits 5 to 8, 11 and 0 and drives the register, so
each path crosses between the clusters once. The worst path through the
new gates then had 257 ps of setup slack at SS (base) and 94 ps (final),
and at least 49 ps (base) and 42 ps (final) of hold at FF, in the flow's
timing.

At the top, the one AO22 left the final revision's path through it 11 ps
of setup slack at SS in the flow's timing, since the nearest cluster lies
about 70 um from the register of bit 12 and the AO22x1 took 215 ps to drive
the way back. Two INVx2 of the same cluster now drive it, which gave 60 ps.

Holding the upper layers
------------------------

The router draws every net that the change touches anew, its old wire
included, and it may move a neighbour's wire to make way. Three steps keep
the other layers as released:

* every net that the change does not touch is set ``dont_touch`` before the
  route;
* a touched net may have no wire on a held layer (``METAL_HELD``), and a
  bit whose data net has one is taken from the crossing register's ``QN``
  through a spare inverter instead (three bits of the base slice);
* the route is checked against the held layers' shapes of every net and
  would be taken back and drawn from the next seed of the router if one had
  moved; eight seeds are allowed.

With the touched nets on M2 and M3 alone, every seed moved one neighbour's
M5 wire (``_00179_``) in the slice's RX columns, where 48 data nets meet
eight detectors. On M2 to M4 the first seed left V4 and M5 as released, and
no net that the change did not touch moved on any layer.

In the final slice the held layers cannot be kept: the data nets of chain
a's RX out registers and the crossing registers' ``QN`` both run on M5 for
several bits, bit 0 of part 1 among them, and the router draws a touched
net whole. The final slice therefore holds no layer, and its change reaches
M5. A router that kept a touched net's old wire and added only the new
branch would leave M5 as released there too.

Recorded runs
-------------

=== =============== ======== ============ ========== ======== ======= ======== ===========
run level           revision verdict      setup ps   hold ps  power   nets     spare gates
                                                                 mW      drawn    used
=== =============== ======== ============ ========== ======== ======= ======== ===========
102 canceller_slice base     PASS         +39.1      +12.1    16.35   103      47
103 canceller_slice final    PASS         +35.7      +6.5     19.07   100      44
104 fragaria_sic    base     FAIL: levels +91.2      +6.3     (2.74)  6        3
105 fragaria_sic    final    FAIL: levels +62.5      +7.6     (3.39)  6        3
=== =============== ======== ============ ========== ======== ======= ======== ===========

Release 1.1 (runs 96 to 101) had +39.2 and +12.1 ps (base slice), +35.7 and
+7.0 ps (final slice), +90.2 and +6.3 ps (base top) and +93.7 and +7.6 ps
(final top). The final slice's
worst hold path is release 1.1's, ``rx_in_data[26]`` to
``u_receive.sample[26]``, 0.5 ps less, as redrawn nets beside it changed its
coupling. The frozen checks found no cell added, removed, moved or resized,
and V4 and M5 of the base slice unchanged.

The final top's worst setup path now ends at the completed read data of
the register block: the decode of a local ``STATUS`` read, which every
``STATUS`` bit uses, carries the new branch of about 70 um to the spare
AO22. Runs 104 and 105 failed only the levels check: the slice's GDS had been streamed
again after runs 102 and 103, since a change of the spare script reran the
slice's stage with the same result, and the reference unit's GDS was of
this build while its sign-off run was release 1.1's. Every other check
passed, the frozen check with no cell changed and every layer from V4 up as
released, and their figures are recorded. The release run builds and judges every level
once in order.

With the levels check failing, those two runs counted the top's own cells
alone in their power (in brackets above) and recorded that. A first release
run of 519119a found it: every check of both tops passed but the record
check, which read 83.89 and 95.64 mW of block power against the recorded
2.74 and 3.39 mW. ``signoff run --only power --record`` on that run's
layouts wrote the block's power for both tops into ``runs/signoff.csv``.

