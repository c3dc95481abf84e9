Replication window in ID
========================

Release 1.0 of ``umeara_nx_w16`` reads 0x554E5801 in ``ID``, as ``umeara_nx`` does, so software cannot
tell which replication window the block has, and a schedule written for window 8 misroutes landing
bits at window 16 with no error. Release 1.1 of the derivative makes ``ID[7:4]`` give the window
(Umeara-NX interface, section 4) as a metal-only change on the routed database of its release 1.0.

The failing test
----------------

The bench's ``window`` test reads ``ID``, checks every bit outside ``ID[7:4]`` against 0x554E5801,
decodes the window from ``ID[7:4]`` and compares it with the window of the level under test. It was
run at both windows on the RTL of this checkout before any change:

.. code-block:: none

    make sim SIM_RUNS=window/14        (umeara_nx, run window_w8)
    [452000] ID reads 554e5801, window field 0, so window 8; the level's window is 8
    BENCH PASS

    make w16-sim SIM_RUNS=window/14    (umeara_nx_w16 release 1.0, run window_w16_1_0)
    [452000] ID reads 554e5801, window field 0, so window 8; the level's window is 16
    BENCH FAIL [452000] cycle 509: ID reads window 8, the level's window is 16

The test runs in ``umeara_nx``'s sign-off bench. The derivative's release 1.0 keeps its bench list
as released, without the window run, because it fails there.
