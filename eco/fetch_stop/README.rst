Fetch stop
==========

Release 1.1 changes one register of the ring fetcher: a record fetch now ends
in the cycle after a disable pulse or a read error of its own session.

Fault
-----

On release 1.0 a disable stopped a record fetch only through bursts already
queued, a burst decided in the cycle of the disable, or a drop of the frame's
half. A frame of two slices or fewer can issue before its first record burst
is decided, for example while the read address path is full. Its half can
then be named for the next frame before the session is disabled. No drop then
reaches the fetch, so it goes on, its later bursts are not marked for
discarding, and their beats land in the half of the next frame. That frame
and several after it then carry the earlier frame's slice records. A read
error of the fetch's own session leaves the same gap.

Change
------

``record_stop`` is ``record_active`` and either ``disable_pulse`` of
``record_session`` or ``error_now`` with ``error_session`` equal to
``record_session``. It clears ``record_active`` like ``record_abort``. A
burst decided in the same cycle is already marked by ``push_mark``, and no
burst is decided after it. The change adds no register, so the scan chains
and the clock tree stay as released. An RTL assertion holds that a fetch
never starts and ends in one cycle.

Files
-----

=============== ======================================================================
``rtl.patch``   the change to ``rtl/ring_fetcher.sv``
``bench.patch`` the directed cases in the disable and errors runs, and the bench fixes
``layout.tcl``  the same change as gates on the released routed database
=============== ======================================================================

``make eco-build`` copies the released sources to ``build/eco/fetch_stop``,
applies the patches, synthesizes the copy, runs ``layout.tcl`` on the
released final database and then the flow's ECO passes and final stage.
``make signoff`` runs this after the release's own build and sign-off.
