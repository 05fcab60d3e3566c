Closure of the derivative's layouts
===================================

From the first layouts of the derivative to the ones that both sign-off runs
pass (``l2_bank_1024`` and ``l2_data_tile_1024``, SIGNOFF PASS, on the
layouts that commit ``a9b4f6e`` builds), every miss fell into one of the
classes below. Each was fixed in the flow or the constraints. No limit, target
or part of the design was changed to meet one, and no ECO on a routed
database was needed: after the last fix each level was rebuilt from synthesis
and passed whole.

Setup and the read path
-----------------------

The SRAM read path is the partition's worst path at every stage. With the SRAM
clock pins balanced to stage C it reads -0.043 ns after the tree, and no
cell can be taken off it. The SRAM clock pins are therefore aimed 0.30 ns
early (record *SRAM clock offset of the derivative*).

=================================== ================================ =================== ===================
miss                                cause                            before              after
=================================== ================================ =================== ===================
read path, pins balanced            1,024-row macros 0.86 ns slower  -0.043 ns (tree)    +0.283 ns (final)
latency target in the tree builder  the rest of the tree delayed     stage C 1.935 ns,   stage C 1.345 ns,
                                    to meet the SRAM pins            1,713 hold buffers  1,266
one SRAM pin at the band's edge     the aim moved a pin by whole     -0.223 ns           -0.359 to -0.282 ns
                                    tree levels and rocked           (3 ps inside)
=================================== ================================ =================== ===================

Hold
----

=================================== ================================ =================== ===================
miss                                cause                            before              after
=================================== ================================ =================== ===================
partition hold before repair        ideal clocks at placement        -0.212 / -0.469 ns  +0.409 / +0.142 ns
stop window widened by repair       hold repair padded the latch's   window 0.414 /      0.105 / 0.047 ns,
                                    path to the allow pin            0.164 ns            hold +0.026 ns
=================================== ================================ =================== ===================

The allow pin's gating hold at fast, +0.026 ns, is the tile's worst hold. It
is kept positive by the lead, not by padding (record *Stop latch of the
derivative*).

Constraints
-----------

=================================== ================================ =================== ===================
miss                                cause                            before              after
=================================== ================================ =================== ===================
``sdc`` on 534 bank ports           40% of 8.696 ns plus 0.3 ns is   3.778 ns            3.78 ns, rounded up
                                    1.6 ps under the partition's     (sdc fail)          to 10 ps as the
                                    3.78 ns                                              tile's 3.48 ns
reset share of the partition        ``rst_n`` had the service        2.42 ns pin to the  1.15 ns (1.36 ns
                                    inputs' 50%                      farthest reset pin  with recovery)
=================================== ================================ =================== ===================

Clocks
------

=================================== ================================ =================== ===================
miss                                cause                            before              after
=================================== ================================ =================== ===================
``clocks/tree`` in all three modes  the spare latch and the stop     2 registers on the  1, the stop latch
                                    latch both on the port net       port net            alone
flat register skew across the tile  the top aimed its registers at   0.725 ns            0.520 ns, and 0.21
                                    the view's earliest path, an                         ns less insertion
                                    SRAM pin 0.30 ns early
=================================== ================================ =================== ===================

Checks of the project
---------------------

The view arc check compared bare value lists and failed on two tables whose
breakpoints the model writer had thinned differently, and it keyed arcs
without their conditions, so a third of the tables were never compared. The
derivative's copy compares tables at every breakpoint and keys conditions.
The channel check required banks 1 and 2 to stand on the notch corner's
lines, where the derivative keeps the 20 um gap; it now allows 0 to 30 um.
The tile's flat timing linked the 512-row module's name. The scan capture
target named the 512-row netlists. Each was fixed and its case still fails.

Not needed
----------

No miss was left for an ECO on a routed database. The partition's global
route ended with one track of overflow on one Metal4 edge, which detailed
routing cleared, the tile's had none, and the router left no marker that
sign-off counts at either level.
