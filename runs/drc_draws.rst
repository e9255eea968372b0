DRC draws of release 1.1
========================

Each run of the sign-off DRC cuts the die into 3,708 windows of 10 um and
draws 742 of them, a fifth, favouring windows with wires. A run then checks
every drawn window with the kit's deck, one window to a core. On release
1.1 a window took one to two minutes of one core, so one draw takes about
three hours on 8 cores.

Four draws were started on the release 1.1 database. The ECO's final DEF
of the working tree at 3a171e4, on which the two extra seeds ran, equals
that of the release 1.1 run byte for byte (md5 b702b6fe...). Only the
release run's draw finished, in 67 minutes:

===================================  =======  =====  ======================  ==================
draw                                 seed     cores  windows checked of 742  ended
===================================  =======  =====  ======================  ==================
release 1.1 run (``make signoff``)   default  8      742                     finished
working tree, full sign-off          default  8      465                     stopped for the
                                                                             next ECO run
extra draw                           2        3      61                      stopped to free
                                                                             the cores
extra draw                           3        3      62                      stopped to free
                                                                             the cores
===================================  =======  =====  ======================  ==================

A stopped run gives no verdict of the drc check. Its windows' marker files
still hold the deck's raw markers, before sign-off sets aside the rules that
stock blocks break. In the checked windows of the two extra draws the
categories were the same, with these counts (seed 2, seed 3):

- V5.M6.AUX.2 (17,063 and 17,372), M8.W.2 (4,950 and 5,040), LIG.S.4-5
  (4,378 and 4,422), M4.S.5 (2,954 and 3,022), V4.M5.AUX.2 and V7.M8.AUX.2
  (2,475 and 2,520 each), M5.S.5 (984 and 1,008), GATE.S.1 (737 and 748),
  M8.S.8 (463 and 469), M8.S.6 (97 and 99), GCUT.AUX.1 (66 and 67), and
  markers with no category (4,418 and 4,347).

The working tree's draw of the default seed also had M4.S.3 (622) in its
465 windows. We have not sorted these into stock and other rules, since
that is the check's own work, so this record does not say which rules the
stopped draws found beyond the stock ones.

The release run's draw found one rule beyond the 16 that stock blocks
break: 228 markers of M4.S.2 (minimum horizontal spacing of M4, 40 nm),
all on eight vertical lines (x = 34, 47, 90, 103, 272, 285, 328 and 341
um, drc/violations.txt of the run), the M4 pin edges of the eight SRAMs,
against 278 in release 1.0's draw. The 120,784 markers of the stock rules are not judged. So on
release 1.1 one draw of 742 windows is judged, and the two further draws
that the release asks for are still to be run (about 70 minutes each on 8
cores when the machine is otherwise idle). This item stays open.
