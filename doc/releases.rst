..
   ======================================================================
   releases.rst        Tunny-OCE releases
   ======================================================================

==================
Tunny-OCE Releases
==================

1 Releases
==========

A release of Tunny-OCE is one commit of the main line. It is signed off when ``make signoff`` from a clean checkout of that commit, with an empty build folder, ends with SIGNOFF PASS and every own check passing, and when ``signoff run signoff/tunny_oce.toml --release`` passes on the same build. The commit that is released holds runs/signoff.csv as that run's ``--record`` wrote it. A release is named by its commit, because a clone of the main line carries no tag. Table 1 lists the releases, and a release's run record holds its commands and results.

.. table:: Table 1  Releases
   :align: left

   =======  =======  ==================================  ============================================  ============================================
   Version  Commit   Signed off by                       Changes                                       Open
   =======  =======  ==================================  ============================================  ============================================
   1.0      b9ccee3  run 2026-12-21_one_commit_signoff,  first signed-off release                      nothing pending; hold at FF met by 2.7 ps
                     built at 17d8c20                                                                  and skew by 5.9 ps; timing models optimistic
                                                                                                       against flat timing by up to 34 ps on setup
                                                                                                       and 112 ps on output hold; two figures for
                                                                                                       the clock arrival
   1.0.1    879a800  run 2026-12-22_release_1_0_1,       timing models measured on flat timing, late   nothing pending; hold at FF met by 2.7 ps
                     built at f290e85                    and early, within 2 ps on every port arc;     and skew by 5.9 ps; SRAM paths, power and IR
                                                         the read-back compares every port arc; one    drop are estimates
                                                         clock arrival with its reference register;
                                                         layout unchanged
   1.1      b7e1917  run 2026-12-22_release_1_1,         hold repaired with the kit's hold buffers     standard-cell area 9,518.1 um2 against the
                     built at 15e1122                    and a 3 ps margin ahead of the ECO; SRAM      9,400 um2 set for the release (pending);
                                                         clocks 15 ps ahead of the registers; ECO      hold met by 2.5 ps at TT and 2.8 ps at FF;
                                                         setup repaired to 30 ps; 4,043 hold buffers,  an ECO with the HB cells can stack them on
                                                         61,175 cells, 73.3 mW                         one path (run 2026-12-22_hold_buffers_routed)
   1.2      f034c1e  run 2026-12-23_release_1_2,         three port faults mended and tested: a read   standard-cell area 9,581.6 um2 against the
                     built at 53f2dda                    not ready from the fall of rst_n, an Output   9,400 um2 set for release 1.1 (pending);
                                                         abort at a sector boundary, IRQ_STATUS[1]     hold met by 1.0 ps; the ring node's
                                                         after a quick start; core outline held at     command handshake can be split by a core
                                                         the frozen one; 4,581 hold buffers,           reset that falls close to a ring edge;
                                                         61,745 cells, 73.3 mW                         setup +23.4 ps, below release 1.1's 30 ps
   =======  =======  ==================================  ============================================  ============================================

