Rehearsal of the release steps of 3.0
=====================================

Before the release run, the release steps of 3.0 ran once, uninterrupted, on
a clean checkout of commit ``1d26665`` with the locked limits beside it and
an empty build folder: ``make d30_signoff_steps SIGNOFF_ARGS=--release``.
This is not the release. ``make signoff`` still builds 2.1.1, and
``make signoff_2_1_1`` was not run after the steps in that checkout.

::

    pass  partition layout (102 s)
    pass  partition sign-off (665 s)
            SIGNOFF PASS l2_bank_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pass  partition checks (66 s)
    pass  tile layout (107 s)
    pass  tile sign-off (2948 s)
            SIGNOFF PASS l2_data_tile_1024: 31 passed; not applicable: frozen, rebuilt, faults
    pass  tile checks (83 s)
    pass  stop latch window (23 s)
    pass  layout checks (90 s)
    pass  runt timing simulation (184 s)
    pass  RTL tests (148 s)
    pass  hand-off views (134 s)
    pass  3.0 digest (1 s)
    12 passed, 0 failed

Both levels were judged with ``lock``, ``goals`` and ``record`` (against the
rows of ``runs/signoff.csv``), and the tile with ``levels``. The steps took
76 minutes, the tile's sign-off 49 of them. The runt timing simulation's
case built 2.1's layouts and 2.1.1's change in the same checkout
(``g211_layouts``) and failed on 2.1.1's layout, as it must. The digest of
both levels' final databases and GDS equals that of the working build:

::

    cf4f6782163ff8d0f2f4bbb47c76c3be04a0584755c27c9aca1c95f99b857510  l2_bank/final/l2_bank_1024.odb
    b54db8b318e209ae80bf633010b4081d0538ffd7834bbfbd2539a867251a8dd9  l2_data_tile/final/l2_data_tile_1024.odb
    4b4c7cf935f924c1f4f18c73adf7dfb22555f855e43aad268fb0665ec6a38e91  l2_bank/final/l2_bank_1024.gds
    cc330631b9df7a458f3533348d3ccacaa6c0cca6e730468b339e67bf5849b43f  l2_data_tile/final/l2_data_tile_1024.gds

So the layouts of the figures in the README's 3.0 column are those that the
release steps build from the committed files.
