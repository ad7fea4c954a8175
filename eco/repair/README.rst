Repair
======

These patches mend the faults of release 2.2.1 that release 2.3 repairs.
They apply with ``patch -p1`` after ``eco/fetch_stop/bench.patch``,
``eco/fetch_stop/rtl.patch``, ``eco/wait_records/bench.patch`` and
``eco/wait_records/rtl.patch``. The RTL patch adds one register,
``answered`` on ``reg_clk``, and keeps every other flop.

Read error and staging
----------------------

``rtl/session_scheduler.sv``. A read error now stops its session's staging
from its pulse on, as a disable does. ``error_hit`` decodes the registered
``read_error`` and ``read_error_session``, and clears ``stageable_q``,
``head_ready_q`` and ``keep_ready_q`` of that session for the next cycle,
until ``session_error`` reaches them. ``read_error`` is a term of ``settle``,
so no naming and no giving way is decided in the cycle of the pulse, while
the registered terms still show the session. No free half names a frame of
the stopped session, and ``READ_POINTER`` passes no frame after the one that
the error cut short. The candidate masks on the issue path are unchanged.

``rtl/record_parser.sv``. A frame that issues in the cycle of its session's
read-error pulse is stopped before its header, as one that issues in the
cycle of a disable is (``issue_stop``). The pulse comes a cycle after the
candidate term, so such a frame used to be split whole and passed.

Disable and giving way
----------------------

``rtl/session_scheduler.sv``. ``evict_now`` is held off while either half is
being dropped by a disable or a read error of its session
(``half_stopped``). A giving way can therefore no longer reach the command
buffer in the cycle after a disable has emptied the session's queue, and an
enable starts at ``READ_POINTER`` with an empty queue.

Record fetch tags
-----------------

``rtl/ring_fetcher.sv``. Only the last record fetch of each half can have
bursts that are not marked for discarding: a fetch starts in a half only
once the frame that the splitter holds there has all its records. A new
fetch now takes ``start_tag``, which skips the tag of the other half's last
fetch (``half_tag``), so the two never share a tag however long a blocked
frame stays staged. ``half_tag`` is reset to 0 and 1. A drop by a disable,
a read error or a giving way marks its own fetch's bursts alone.

Error on discarded data
-----------------------

``rtl/ring_fetcher.sv``. ``error_now`` no longer depends on
``current_discard``: an error response or a wrong ID on any beat sets
``AXI_ERROR``, and stops its session with ``error_code`` 2 if the session is
enabled. A disabled session's ``STATUS`` is left as it is.

Register crossing
-----------------

``rtl/register_port.sv``. The request to the core side falls as soon as the
synchronized acknowledge is taken (``answer``), and a new request is passed
on only once the host has lowered ``reg_req`` and the synchronized
acknowledge is low again. ``answered`` (new register) remembers that the
host's request has its answer until ``reg_req`` falls, so a held request
whose ``reg_ack`` a core reset has lowered is not taken as a new one.
``core_peer_in_reset`` gates the input of ``u_acknowledge_sync``, which
clears it on a core reset, and no acknowledge is taken while the flag is
set. A request without an answer is held over a core reset and performed
once after it; an answered access is not performed again. ``reg_ack`` stays
high until the host lowers ``reg_req``, and falls during a core reset.

Assertions
----------

The RTL asserts that a session is never named in the cycle of its disable
or read error nor while it is disabled or stopped, that a giving way never
finds its session's staged count at 0 (``rtl/command_buffer.sv``), that no
two live record fetches share a tag, and that the request to the core side
is low while an answer is held.

Files
-----

=============== ======================================================================
``rtl.patch``   the changes to ``rtl/session_scheduler.sv``, ``rtl/record_parser.sv``,
                ``rtl/ring_fetcher.sv``, ``rtl/register_port.sv`` and
                ``rtl/command_buffer.sv``
``bench.patch`` six directed tests, one or two for each fault, added to four of
                the twelve runs (Libeccio-VFE verification, Release 2.3's checks)
=============== ======================================================================

``make repair-source`` copies the released sources to
``build/vfe_repair/source`` and applies the fetch-stop and wait_records
patches and then these. ``make repair-build`` synthesizes the copy with the
revision's settings and lays it out with release 2.2's flow, and ``make
repair-signoff`` judges it with ``signoff/vfe_repair.toml``.
