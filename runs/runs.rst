Runs
====

One row for each run that decided something. Slack is setup slack at SS
(0.63 V, 100 C) in mode ``func`` with 5% OCV and 30 ps uncertainty, before
the clock tree (ideal clocks), with scan flops and clock gates in. Rows from
the route on have the built tree and extracted parasitics, and hold is the
worst at FF. Area is the standard-cell area without macros.

======= ======= ======= ===== ======== ======== ======== ====== ======= ================ ========== ================
run     commit  TAPS    stage WNS (ps) TNS (ps) hold     overf. DRC     cells            area (um2) record
======= ======= ======= ===== ======== ======== ======== ====== ======= ================ ========== ================
synth   8d50b7d 3, 4, 5 synth n/a      n/a      n/a      n/a    n/a     53,590 to 67,971 n/a        cell_count.rst
trial   3aa303c 4       place -94.2    -2,914   not run  n/a    n/a     60,646           n/a        placement.rst
place-3 5206a76 3       place -20.2    -21.7    not run  n/a    n/a     53,801           7,848      placement.rst
route-1 f790c5e 3       route -52.6    -607.0   -0.7 FF  0      0 (drt) n/a              8,852      route_first.rst
place-4 c0c0bce 3       place +2.8     0        not run  n/a    n/a     54,465           n/a        placement.rst
route-2 d3f55b6 3       route -13.9    -22.9    -4.7 FF  0      0 (drt) n/a              n/a        route_second.rst
eco-1   f7b1cb6 3       eco   -22.8    -144.4   +7.8 FF  0      0 (drc) 62,363           8,792      route_second.rst
eco-2   a565b33 3       eco   -2.5     -2.5     +7.7 FF  0      0 (drc) 62,388           8,795      route_second.rst
route-3 4284836 3       route -38.2    -67.8    -2.1     0      0 (drt) n/a              n/a        route_third.rst
eco-3a  4284836 3       eco   -34.0    -147.3   -3.4     0      0 (drt) n/a              n/a        route_third.rst
eco-3b  4284836 3       eco   -6.7     -6.7     -15.7 FF 0      0 (drc) 58,113           8,474      route_third.rst
clip    866ee08 3       eco   -10.1    -11.5    -16.6    0      0 (drt) n/a              n/a        route_third.rst
route-4 798f609 3       route -37.7    -111.1   -1.2     0      0 (drt) n/a              n/a        route_fourth.rst
eco-4a  407e560 3       eco   -4.7     -9.8     +6.8 FF  0      0 (drt) n/a              n/a        route_fourth.rst
eco-4b  407e560 3       eco   -2.9     -4.3     +1.8 FF  0      0 (drc) 58,058           8,469      route_fourth.rst
swap-4  6bf56d4 3       swap  +13.1    0        +1.8 FF  0      0 (drc) 58,058           8,469      route_fourth.rst
clip-4  6bf56d4 3       eco   +13.1    0        +1.9 FF  0      0 (drc) 57,988           8,464      route_fourth.rst
route-5 1ac9652 3       route -38.8    -232.6   -9.0     0      0 (drt) n/a              n/a        route_fifth.rst
eco-5a  1ac9652 3       eco   -50.3    -1,594.7 +8.3     0      0 (drt) n/a              n/a        route_fifth.rst
route-6 fe52a48 3       route -28.1    -242.6   -22.3    0      0 (drt) n/a              n/a        route_fifth.rst
eco-6a  fe52a48 3       eco   -7.5     -9.0     +4.9     0      0 (drt) n/a              n/a        route_fifth.rst
eco-6b  fe52a48 3       eco   -3.4     n/a      +7.0 FF  0      0 (drt) n/a              n/a        route_fifth.rst
swap-6  fe52a48 3       swap  +3.4     0        +7.0 FF  0      0 (drc) 57,702           8,443      route_fifth.rst
route-7 48f8ab8 3       route -23.2    -219.7   -22.2    0      0 (drt) n/a              n/a        release.rst
eco-7a  48f8ab8 3       eco   -16.8    -37.6    +5.8     0      0 (drt) n/a              n/a        release.rst
eco-7b  48f8ab8 3       eco   +7.6     0        +6.5 FF  0      0 (drc) 57,712           8,444      release.rst
clip-7  48f8ab8 3       eco   +7.6     0        +6.5 FF  0      0 (drc) 57,642           8,439      release.rst
rebuild 17f67f6 3       final +3.4     n/a      +7.0 FF  0      n/a     n/a              n/a        before_tree.rst
tree-A  03a0d89 3       grt   -19.6    -109.8   -9.7     0      n/a     n/a              n/a        clock_tree_designed.rst
tree-B  03a0d89 3       grt   -15.2    -106.8   -23.3    0      n/a     n/a              n/a        clock_tree_designed.rst
tree-C  03a0d89 3       grt   -33.2    -211.0   -17.6    0      n/a     n/a              n/a        clock_tree_designed.rst
tree-D  73f4c6f 3       grt   -13.6    -63.1    -8.9     0      n/a     56,851           n/a        clock_tree_designed.rst
route-D 73f4c6f 3       route -8.8     -12.9    -10.3    0      0 (drt) n/a              n/a        clock_tree_designed.rst
eco-Da  a02e3bf 3       eco   +5.8     0        +9.9     0      0 (drt) n/a              n/a        clock_tree_designed.rst
eco-Db  a02e3bf 3       eco   +5.8     0        +10.0 FF 0      0 (drt) n/a              n/a        clock_tree_designed.rst
sign-D  a02e3bf 3       final +5.8     0        -0.05 FF 0      0 (drc) 56,948           8,392      clock_tree_designed.rst
tree-E  220cfa1 3       cts   n/a      n/a      n/a      n/a    n/a     n/a              n/a        clock_tree_designed.rst
route-8 cc447db 3       route -10.2    -25.6    -10.8    0      0 (drt) n/a              n/a        release_1_1.rst
eco-8a  cc447db 3       eco   +5.0     0        +10.1    0      0 (drt) n/a              n/a        release_1_1.rst
eco-8b  cc447db 3       eco   +5.3     0        +8.7 FF  0      0 (drc) 56,959           8,393      release_1_1.rst
clip-8  cc447db 3       eco   +5.3     0        +10.1 FF 0      0 (drc) 56,888           8,388      release_1_1.rst
route-9 38a46d7 3       route -10.2    -25.6    -10.8    0      0 (drt) n/a              n/a        release_1_1.rst
eco-9a  38a46d7 3       eco   +5.0     0        +10.1    0      0 (drt) n/a              n/a        release_1_1.rst
eco-9b  38a46d7 3       eco   +5.3     0        +8.7 FF  0      0 (drc) 56,959           8,393      release_1_1.rst
clip-9  38a46d7 3       eco   +5.3     0        +10.1 FF 0      0 (drc) 56,888           8,388      release_1_1.rst
metal-1 a1b3dc9 3       eco   +5.3     0        +10.1 FF 0      0 (drc) 56,959           8,393      release_1_2.rst
route10 ba4d975 3       route -82.3    -331.3   -24.1    0      0 (drt) n/a              n/a        release_1_2.rst
eco-10a ba4d975 3       eco   +7.8     0        +9.5     0      0 (drt) n/a              n/a        release_1_2.rst
eco-10b ba4d975 3       eco   +7.8     0        +10.0 FF 0      0 (drc) 58,532           8,539      release_1_2.rst
clip-10 a1bcca3 3       eco   +7.8     0        +10.0 FF 0      0 (drc) 58,532           8,539      release_1_2.rst
route11 a1bcca3 3       route -57.9    -530.8   -13.6    0      0 (drt) n/a              n/a        release_1_2.rst
eco-11a a1bcca3 3       eco   +1.2     0        +6.8     0      0 (drt) n/a              n/a        release_1_2.rst
eco-11b a1bcca3 3       eco   +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
clip-11 a1bcca3 3       eco   +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
rel-12a a92ba37 3       final +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
clip12a a92ba37 3       eco   +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
rel-12b 7a8c60b 3       final +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
clip12b 7a8c60b 3       eco   +9.5     0        +8.6 FF  0      0 (drc) 57,987           8,499      release_1_2.rst
route13 87b35ea 3       route -66.3    -887.7   -1.6     0      0 (drt) n/a              n/a        release_1_3.rst
eco-13a 87b35ea 3       eco   +22.1    0        +0.6     0      0 (drt) n/a              n/a        release_1_3.rst
eco-13b 87b35ea 3       final +20.2    0        +5.1 FF  0      0 (drc) 59,167           8,581      release_1_3.rst
clip-13 87b35ea 3       eco   +20.2    0        +5.1 FF  0      0 (drc) 59,167           8,581      release_1_3.rst
rel-13a 36c47a6 3       final +11.9    0        +0.3 FF  0      4 (drc) 57,789           8,481      release_1_3.rst
clip13a 36c47a6 3       eco   +11.9    0        +0.3 FF  0      4 (drc) 57,789           8,481      release_1_3.rst
route14 d4853c8 3       route -103.2   -1,363.8 -5.3     0      0 (drt) n/a              n/a        release_1_4.rst
eco-14a 819fec6 3       eco   +8.3     0        +5.7     0      0 (drt) n/a              n/a        release_1_4.rst
eco-14b a0c4e75 3       eco   +8.3     0        -1.4 FF  0      0 (drt) n/a              n/a        release_1_4.rst
rel-14a a0c4e75 3       final +8.5     0        -1.4 FF  0      0 (drc) 57,181           8,432      release_1_4.rst
clip14a a0c4e75 3       eco   +8.5     0        -1.4 FF  0      0 (drc) 57,181           8,432      release_1_4.rst
route15 bf53586 3       route -44.3    -169.7   -4.4     0      0 (drt) n/a              n/a        release_1_4.rst
rel-16a 2877c69 3       final +7.1     0        +10.0    0      8 (drt) 57,891           8,498      release_1_4.rst
======= ======= ======= ===== ======== ======== ======== ====== ======= ================ ========== ================
