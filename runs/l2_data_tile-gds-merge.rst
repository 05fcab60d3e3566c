l2_data_tile: one definition of each cell in the GDS
====================================================

The merged tile GDS of release 1.0 held 441 cells, of which 201 were renamed
copies such as ``RM_IHPSG13_1P_BITKIT_CELL$1`` and ``VIA_M1_Activ_db_...$1``.
The GDS merge reads each level's DEF with the kit's cell and SRAM layouts as
macro layouts, and at the tile also the partition's own GDS. The partition's
GDS brings a second copy of every kit cell, SRAM subcell and via, and the
reader keeps both, renaming the second with a ``$`` suffix. The partition's
own GDS already held 134 such copies, because the two SRAM files share
subcell names. A chip merge expects one definition for each name.

Fix
---

After the DEF is read, every ``NAME$N`` copy is compared with the cell of
its plain name: the shapes of each layer by XOR, the labels by string and
place, and the instances, with merged child copies counted as their
originals. A copy that is equal gives its instances to the original and is
deleted. Two subcells (``RSC_IHPSG13_CDLYX1`` and ``RM_IHPSG13_1P_COLCTRL2``)
are defined apart in the kit's two SRAM files: their boundary marker is on
189/4 in the 512x64 file and on 235/4 in the 512x32 file. These, and the two
cells that hold them, keep the 512x32 SRAM's own layout under names that
begin with its name::

    merge_gds: RSC_IHPSG13_CDLYX1$1 kept apart as RM_IHPSG13_1P_512x32_c2_bm_bist_RSC_IHPSG13_CDLYX1
               (shapes on OUTLINE (189/4))
    merge_gds: build/l2_bank/final/l2_bank.gds with 234 cells, 130 copies merged, 4 kept apart
    merge_gds: build/l2_data_tile/final/l2_data_tile.gds with 241 cells, 63 copies merged, 0 kept apart

A name left with a ``$`` fails the merge, and so does a copy that can get no
name of its own.

The hand-off read-back reads the structure names from the stream itself,
since the layout reader stops at a name defined twice, and fails on a name
defined twice or with a ``$`` suffix. Two cases in ``handoff_check_case``
plant a second definition of ``sg13g2_a21oi_2`` in the partition's GDS, once
renamed ``sg13g2_a21oi_2$1`` and once under its own name, and each fails with
its own message. Run once on the GDS files of release 1.0::

    FAIL l2_data_tile_1_0.gds: 197 of 434 cells defined twice or renamed (0 twice, 197 with a $ suffix):
         RM_IHPSG13_1P_BITKIT_16x2_CORNER$1 ...
    FAIL l2_bank_1_0.gds: 134 of 364 cells defined twice or renamed

(434 cells on that run's DEF, 441 on the release's.)

========================================== ============= =============
figure                                     release 1.0   release 1.0.1
========================================== ============= =============
tile GDS cells                             441           241
cells renamed with ``$``                   201           0
partition GDS cells                        364           234
merge time, tile                           7.3 s         8.5 to 9.4 s
========================================== ============= =============

The merged layout is the same in shapes: ``strmxor -u -l`` between the
partition's GDS as the release 1.0 merge writes it from the same DEF and the
new one finds no differences.
Sign-off's DRC and LVS at both levels run on the new GDS in the release run.
Neither deck reads inside the SRAMs, which are black boxes to both.
