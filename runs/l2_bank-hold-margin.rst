l2_bank: hold margin into the SRAMs
===================================

With setup closed (*l2_bank: setup at sign-off after routing*), the thinnest
check of ``l2_bank`` at sign-off was hold at the fast corner into the data
inputs of the SRAMs. The flow repaired hold with 0.10 ns in hand, and
sign-off's fast corner with minimum RC left 0.024 ns of it (run
``l2_bank.route3``)::

    Startpoint: u_generator.running$_DFFE_PP0P_
    Endpoint: g_data_sram[0].u_sram.u_macro
        0.2912    1.0122 ^ g_data_sram[0].u_sram.u_macro/A_DIN[55] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        0.3944    0.9881   library hold time
                  0.0241   slack (MET)

Cause and fix
-------------

The SRAM's hold time at the fast corner is about 0.35 to 0.40 ns, so these
paths carry hold buffers, and the flow's own extraction read them 0.06 ns
better than sign-off's. A positive slack that thin would be lost to any later
change of the partition or its routes, so the hold margin of repair after the
tree and at global route went from 0.10 to 0.15 ns. Setup is repaired first,
and the margin is held at every corner that the session loads (slow and fast).

Results
-------

Figures are sign-off's (``--only slack,electrical,clocks,placement,routing``).

================================== =================== ===================
figure                             0.10 ns (route3)    0.15 ns (route4)
================================== =================== ===================
hold, ``full``, fast               +0.024 ns           +0.051 ns
hold, ``full``, typical            +0.070 ns           +0.122 ns
hold, ``full``, slow               +0.131 ns           +0.223 ns
setup, ``full``, slow              +0.619 ns           +0.631 ns
placed cells                       14,739              14,949
cell area                          292,296 um2         294,354 um2
utilisation                        55.0%               55.1%
router violations                  0                   0
================================== =================== ===================

The worst hold path after the change ends at ``g_data_sram[1]`` (from
``p_data[112]``) with 0.051 ns. The other three groups (routing, electrical,
clocks) passed in both runs. Hold across the partition boundary is not judged
here, because the top's tree and wires set it.
