..
   ==========================================================================
   index.rst
   Table of implementation runs
   ==========================================================================

==================
Parsnip-PFE Runs
==================

Each run that decided something has a record in this folder. The table gives
the stage that each run reached and its main figures. WNS and TNS are setup
figures at SS in the functional mode, hold is the worst hold slack at FF.
Overflow is the global route's, DRC the router's count. Area is the standard
cell area without the memories.

The file ``signoff.csv`` holds the main figures against which the sign-off
command's record check compares later runs. It is written by that command
with ``--record`` and committed as written. A0's figures come from the whole
run F6, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit
4a827c8, the second RTL freeze, whose bench windows start after the pattern
table's clearing, and C0's from run G5 on layout H3.

===== ======= ================ ========== ========== ======= ======== ===== ============ ==========================
Run   Commit  Stage reached    WNS (ps)   TNS (ns)   Hold    Overflow DRC   Area (um2)   Record
===== ======= ================ ========== ========== ======= ======== ===== ============ ==========================
S1    ccd2fbe synthesis        +2 (est.)  n/a        n/a     n/a      n/a   45,591       sizing.rst
P1    a859be3 global route     +39.5      0          n/a     83       n/a   n/a          r4_crossings.rst
P2    a859be3 global route     -128.2     -15.3      n/a     failed   n/a   n/a          r4_crossings.rst
P3    a859be3 global route     +28.3      0          n/a     117      n/a   n/a          r4_crossings.rst
F1    dcbfa3b sign-off         -618.2     -0.65      -42.7   n/a      44    n/a          a0_first_pass.rst
F2    19c850d sign-off         +38.4      0          +9.3    14       0     15,012       a0_signoff.rst
F3    7b9573b sign-off         +63.2      0          +10.0   13       0     15,097       a0_clock_tree.rst
F4    16f1251 sign-off         +63.2      0          +10.0   13       0     15,097       a0_clock_tree.rst
F5    b2e29b4 sign-off         +63.2      0          +10.0   13       0     15,097       a0_clock_tree.rst
F6    4a827c8 sign-off         +58.9      0          +10.7   17       0     15,125       a0_closure.rst
F7    a7fe96b release          +58.9      0          +10.7   17       0     15,125       a0_closure.rst
B2    368e721 B0 finish        +46.3      0          +10.8   21       0     n/a          b0.rst
B6    2ccee4f B0 finish        +12.4      0          +8.6    20       0     n/a          b0.rst
F8    2ccee4f B0 sign-off      +20.3      0          +8.3    20       0     15,292       b0.rst
F9    3ea1ab1 B0 release       +20.3      0          +8.3    20       0     15,292       b0.rst
F10   3c550a0 release, A0      +58.9      0          +10.7   17       0     15,125       release.rst
F10   3c550a0 release, B0      +20.3      0          +8.3    20       0     15,292       release.rst
E1    f7eb6ab A0E1 sign-off    +40.4      0          +10.7   n/a      0     15,126       eco1.rst
E2    3881e06 B0E1 sign-off    +20.3      0          +8.3    n/a      0     15,292       eco1.rst
F11   099b2a1 release, stopped n/a        n/a        n/a     n/a      n/a   n/a          eco1.rst
F12   d3fbebe release, A0E1    +40.4      0          +10.7   n/a      0     15,126       eco1.rst
F12   d3fbebe release, B0E1    +20.3      0          +8.3    n/a      0     15,292       eco1.rst
F13   1b2c265 release, A0      +58.9      0          +10.7   17       0     15,125       release.rst
F13   1b2c265 release, B0      +20.3      0          +8.3    20       0     15,292       release.rst
F14   7727c37 rebuild, A0      +58.9      0          +10.7   17       0     15,125       release.rst
F14   7727c37 rebuild, B0      +20.3      0          +8.3    20       0     15,292       release.rst
C1    8f87681 C0 global route  +3.6       0          +10.0   113      n/a   n/a          c0.rst
C2    934ff0e C0 finish        +38.2      0          +10.6   n/a      0     n/a          c0.rst
C3    b4587fa C0 global route  -130.7     -1.57      +10.0   277      n/a   n/a          c0.rst
C4    40acc50 C0 finish        +25.5      0          +10.3   n/a      0     n/a          c0.rst
C5    fc54bcd C0 finish        +40.6      0          +10.1   121      0     n/a          c0.rst
C6    56d1b65 C0 finish        +40.6      0          +10.1   121      0     n/a          c0.rst
G1    744ba37 C0 sign-off      +50.5      0          +9.8    121      0     15,683       c0.rst
C7    25b3d50 C0 finish        +8.2       0          -0.1    n/a      0     n/a          c0.rst
C8    3284d94 C0 finish        +16.7      0          +10.5   127      0     n/a          c0.rst
G2    986da35 C0 sign-off      +33.8      0          +10.2   127      0     15,656       c0.rst
G3    ddc8afc C0 sign-off      +15.3      0          +10.2   648      0     15,944       c0.rst
F15   8315660 release, C0      +15.3      0          +10.2   648      0     15,944       c0.rst
F16   fa8127f release, C0      +15.3      0          +10.2   648      0     15,944       c0.rst
M1    32a361f C1 metal-only    -1,213.8   -50.57     +10.4   n/a      0     15,944       c1.rst
S1    ce7676c C1 sign-off      -1,172.7   -48.53     +10.2   n/a      0     15,944       c1.rst
S2    f030c8d C1 sign-off      -1,172.7   -48.53     +10.2   n/a      0     15,944       c1.rst
F17   7bef0a2 release, C0      +15.3      0          +10.2   648      0     15,944       release.rst
F17   7bef0a2 C1 sign-off      -1,172.7   -48.53     +10.2   n/a      0     15,944       c1.rst
H1    d8774cd C0 probe, T1     +55.7      0          -17.7   n/a      0     n/a          c0_rate.rst
H2    9c44eb5 C0 finish        +20.5      0          +11.5   36       0     n/a          c0_rate.rst
G4    19b9745 C0 sign-off      +30.6      0          +11.2   36       0     15,866       c0_rate.rst
F18   132ffb0 release, C0      +30.6      0          +11.2   36       0     15,866       c0_rate.rst
H3    de7f509 C0 finish        +52.9      0          +10.5   108      0     n/a          c0_full_table.rst
G5    2890f17 C0 sign-off      +58.7      0          +10.2   108      0     15,709       c0_full_table.rst
F19   c7ccb42 release, C0      +58.7      0          +10.2   108      0     15,709       c0_full_table.rst
===== ======= ================ ========== ========== ======= ======== ===== ============ ==========================
