The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on an input made wrong on purpose, in a scratch
copy under ``build/``, to see it fail. None of these copies is committed.

==============================  ====================================================  ==========================================================
check                           bad input                                             result
==============================  ====================================================  ==========================================================
``scripts/xcheck.sh``           ``head_valid`` of the report queue without reset      ``X at cycle 13: prm_valid x``, ``XCHECK FAIL``, exit 1
``scripts/xcheck.sh``           ``head_valid`` of the response buffer without reset   ``rsp_valid x`` at cycle 13, ``XCHECK FAIL: watchdog``
``scripts/check_floorplan.sh``  one key SRAM moved 10 um south                        ``FAIL macro row on north core edge``, exit 1
``scripts/check_floorplan.sh``  ``u_slice_ne`` flipped to MX                          ``FAIL u_slice_ne MX ... expected R0 on north edge``
``scripts/check_floorplan.sh``  chains of 340 and 776 flip-flops                      ``FAIL scan chain length``, ``FAIL scan chain balance``
``scripts/check_floorplan.sh``  run 1's placed slice (a real fault)                   ``FAIL supply pins connected 34160 of 40316``
``tests/test_model.py``         serial compare taking a distance of 0x8000 as newer   ``FAIL: test_edges``, exit 1
``tests/test_model.py``         drain without the clear of the other way              ``FAIL: test_c1_pending_key_moves_way``
``scripts/run_murphi.sh``       pipeline model without drain forwarding               invariant failed, ``FAIL``, exit 1
``scripts/run_murphi.sh``       a five-second limit                                   ``FAIL ... no result within 5 s``, exit 1
``+test=cases`` (bench)         slice without the S0 pending miss                     ``BENCH FAIL`` (an older version returned)
``scripts/scan_shift.sh``       SI pins of two chains swapped, one SI disconnected    ``FAULT: scan_out[3] carries scan_in[9]``, ``SCAN_SHIFT FAIL``
``scripts/check_targets.sh``    SLVT limit set to 5%                                  ``FAIL SLVT cells 10.13% ... limit 5%``, exit 1
``scripts/check_targets.sh``    one SI disconnected in a copy of the placed slice     ``FAIL scan chains stitched 15 of 16``, exit 1
``scripts/check_targets.sh``    SPEF missing                                          ``FAIL SPEF cannot read``, exit 1
``scripts/ir_segments.py``      current file cut inside a line (run 15)               ``5 fields, the header has 7``, exit 2
``scripts/ir_segments.py``      voltage file without its Voltage column (run 15)      ``missing column(s) Voltage``, exit 2
``scripts/ir_segments.py``      current file missing (run 15)                         ``VDD.current.csv: no such file``, exit 2
``scripts/gen_hash_masks.py``   the rotate-and-fold rows                              three ``FAIL`` lines (rank 39 of 50, rank 15 of 32, 944
                                (``tests/cases/hash_rotate_fold_masks.txt``)          differences sharing two rows), exit 1
``scripts/prove_hash_rows.sh``  ``rtl/kvc_hash.sv`` of commit 32234ea                 ``HASH ROWS FAIL: 32-bit differences: SATISFIABLE``
``+test=hash_rows`` (bench)     the hash and row function of commit 32234ea           ``BENCH FAIL``, key C reported with estimate 61
``scripts/check_targets.sh``    old count on a placed slice with ECO-named cells      ``read '1', expected '4'`` (``tests/test_check_targets.sh``)
``scripts/flat_timing.sh``      missing and unreadable files, bad options             each exits 1 (``tests/test_flat_timing.sh``, no build)
==============================  ====================================================  ==========================================================

The first two are repeated by ``tests/test_scan_shift.sh`` and ``tests/test_check_targets.sh``,
and ``make test`` runs the scan shift test. ``scripts/flat_timing.sh`` was only run with
estimated parasitics on placed databases, and its failure on a missing SPEF was seen. It has since run on
the routed levels (runs 14 and 15). Its revision and mode options (commit 62ca72e) ran on a
stand-in top of four placed slices only, not yet on routed databases.

``scripts/flat_timing.sh`` took the reference of the port budgets (the constraints'
``at_mean_arrival``) from every register it could see, the slices' flip-flops among them,
where sign-off, timing each slice as a block, takes the top's own registers. On run 23's final
databases (run 24) its sessions took ``u_slice_se/s1_key[114]`` at 370.2 ps at FF as the
reference, 14.4 ps ahead of the top's own mean, so that every input port read 14.4 ps less hold
and every output port 14.4 ps less setup than in the top's own timing. From run 24 on,
the constraints are read with the top's own registers alone. On the same databases flat timing
then read setup +0.007 ns at SS (+0.016 ns before; sign-off: +0.0072 ns), hold -0.003 ns at FF
in func (-0.009 ns before) on slice outputs into the top's return registers, and +0.004 ns at
FF in shift (-0.011 ns before). The hold list (``--hold-list``) was run on the same databases:
58 endpoints under 2 ps at FF in func, each with a top pin; its failure on a path whose slice
input pin it cannot find was not seen.
