Wait for records
================

Release 2.2.1 adds ``AXI_CONTROL.wait_records`` (bit 16) to release 2.2. While
it is 1, a staged frame is a candidate for issue only once the last beat of
its slice records has been taken from AXI (Libeccio-VFE interface,
Scheduling). The change is made in metal alone on release 2.2's final
database, from its spare cells.

Files
-----

========================  =============================================================
``rtl.patch``             the register, its read-back and the masked early term, and the
                          top's wiring, after the fetch-stop patches
``bench.patch``           the bench's runs and checks with the bit (Bench, below)
``wait_records.edits``    the same change as spare cells and wires on 2.2's final database
========================  =============================================================

``make wait-source`` copies the released sources to
``build/vfe_wait_records/source`` and applies the fetch-stop patches and then
these. ``make wait-synth`` synthesizes the copy with the revision's settings,
the reference of the equivalence check. ``make wait-layout`` runs the
metal-only stage with the edit list on 2.2's final database, and ``make
wait-signoff`` judges the result with ``signoff/vfe_wait_records.toml``.

Edit list
---------

The edit list is written against release 2.2's netlist, whose names it
uses, and its header comment names each reused net. The register's D input
is ``~in_reset & ((write & data) | (~write & bit))``, built from two NOR2
and an OA21 on the AXI_CONTROL bank's own write, complement and reset nets,
since a spare scan flop has neither Q nor a reset. The read-back is one AND4
of ``access_perform``, a global read, global offset 2 and the bit, ORed into
acknowledge data bit 16's D, which reads 0 for every other access.
``records_requested`` of each half reaches the scheduler through one pin of
that half's candidate term alone, as its complement, so an OR2 with the bit
on that pin masks the early term and nothing else. The level's equivalence
check proves the result against the changed sources' synthesis, and its rtl
check against the changed RTL.

Bench
-----

The bench patch tests ``AXI_CONTROL.wait_records`` against Libeccio-VFE
interface (Registers, Scheduling, Session disable and Errors) and
Libeccio-VFE specification (Scheduling and Errors). We took every
expectation from those sections, and then ran the bench on the RTL patch.

Record order check
~~~~~~~~~~~~~~~~~~

The memory model tags each read burst with the frame whose records it reads
and a fetch number. A fetch starts with the burst at the frame's first record
line, so a displaced frame that is staged again starts a new fetch, and beats
of an older fetch that are still due are not counted. When a frame's header
first shows at a north port, every line of its latest fetch must already have
been taken (``axi_rvalid`` and ``axi_rready``). An early header is counted in
every run, and fails the run while the check is armed.

The check is armed 24 cycles after the acknowledge of a write that sets the
bit, because a frame that issued before the write is exempt and its header
can still be on its way to the links. It is disarmed before the request of a
write that clears the bit, and at a core reset.

Runs
~~~~

The sign-off takes at most 12 bench runs, and the released bench already had
12. A run can therefore name several tests, separated by commas. Each test
after the first starts from both resets, with the bench's settings as they
are at time 0. The released runs are unchanged, but stream, refill and
displace share one run, and so do the three reset tests.

========================================================  =============  =====================
run                                                       wait_records   simulated time (us)
========================================================  =============  =====================
``+test=workload``                                        0              37
``+test=latency``                                         0              7
``+test=backpressure +seed=1``                            0              13
``+test=backpressure +seed=2``                            0              12
``+test=errors``                                          0              138
``+test=disable``                                         0              118
``+test=stream,refill,displace``                          0              56
``+test=core_reset,reg_reset,both_resets``                0              117
``+test=errors +wait_records=1``                          1              138
``+test=disable,displace +wait_records=1``                1              121
``+test=stream,core_reset,both_resets +wait_records=1``   1              135
``+test=wait_records,refill,reg_reset +wait_records=1``   1              118
========================================================  =============  =====================

No run is longer than the errors run was before, so the gate-level runs
should take no longer either. This was not measured.

In a run with ``+wait_records=1`` every whole write of ``AXI_CONTROL`` carries
the bit, including the register-map check and the writes that a reset cuts.
A write of another value fails the run at once. The bit is written again
after each core reset, and it is read back after each write, after each
register reset in traffic and at the end of each phase. Expectations follow
the unchanged rules, with two exceptions:

- In the stale-fetch case of the errors and disable tests the frame cannot
  issue, because its records wait behind the held address channel. The bench
  waits 100 cycles after its command has landed, stops the session, and then
  requires that the frame never issued.
- The workload's limits of 1.0 cycles a read beat and 2.0 cycles a work item
  are not applied, since the interface gives none with the bit set. The
  figures are printed with the prefix ``wait_``, so that the goals on the
  released figures are still met by the workload run with the bit at 0. The
  latency limit of 15 cycles still applies.

The ``wait_records`` test contains these cases:

- Register: the bit beside ``id`` and ``read_lead`` in whole writes, at byte
  address 3 and with all ones. With the bit set, ``RING_SIZE`` of every
  session, every global word and every register of session 0 read bit 16 as 0,
  except ``AXI_CONTROL``. A core reset clears the bit.
- Record order at 0 and at 1: eight intra frames of 1 to 18 slices, whose
  last record burst is delayed by 150 cycles. With the bit at 0 at least one
  header must show before its frame's last record beat, and with the bit at
  1 none may.
- Read error at 0 and at 1: a two-slice frame whose last record beat returns
  DECERR. The slice of the failed record is never sent, and the next frame
  never issues. With the bit at 1 the frame sends no item at all.
- Toggle: four sessions stream while the bit is written every 150 to 400
  cycles. The data is checked throughout.
- The workload and latency tests with the bit set.

Results
~~~~~~~

The figures below are from the sign-off run ``wait-bench``. All 12 runs
passed, and the design check found 12 runs, which is the limit. Coverage in
``wait-cover`` was 99.6% of lines and 98.9% of branches, with every changed
line and both arms of each changed branch reached.

=====================================  ==============  ==============
figure                                 wait_records 0  wait_records 1
=====================================  ==============  ==============
cycles_per_read_beat                   1.0             1.0
cycles_per_work_item                   1.339           1.4987
unblock_latency_cycles                 12              12
refill_cycles_per_work_item            1.387           1.5934
refill_longest_wait_cycles             46              47
=====================================  ==============  ==============

The ``wait_records`` run printed::

  record order with wait_records 0: 5 of 8 headers showed before their last record beat
  record order with wait_records 1: 0 of 8 headers showed before their last record beat
  read error on its own records with wait_records 0: frame 16 (...) issued, 0 of its slices sent
  read error on its own records with wait_records 1: frame 18 (...) did not issue, 0 of its slices sent
  wait_records toggled 20 times in a stream, 20 headers showed before their last record beat while it was 0

In both displace tests the displaced frame was fetched twice from its first
line. No run showed a failure of the RTL against the specification.

Mutants
~~~~~~~

The sign-off's draw of 50 mutants did not fall on the changed lines, and it
caught 30 of 30 and 20 of 20. We therefore made nine mutants of those lines
by hand. The early term without the mask went through the five runs that set
the bit, and the other eight through all 12 runs. Every mutant failed at
least one run.

============================================  ===========================================================
mutant                                        first failing line
============================================  ===========================================================
reset value 1                                 ``AXI_CONTROL after a core reset with wait_records set``
no reset of the bit                           the same
write decode at offset 0x0C                   ``AXI_CONTROL read back: register 008 reads 00002800``
bit loaded with 0                             the same
bit loaded with 1                             ``id and read_lead written with wait_records 0``
bit read back as 0                            ``AXI_CONTROL read back: register 008 reads 00002800``
loaded on a read of AXI_CONTROL too           the same
early term not masked                         ``the header of frame 608 ... shows with 0 of 5 record lines``
early term masked by the bit inverted         ``the header of frame 272 ... shows with 0 of 5 record lines``
============================================  ===========================================================

A bench that drops the bit from one write is
``tests/faults/wait_records_dropped_write.patch``, for ``patch -p1`` on the
level's copy. It changes the write that restores ``AXI_CONTROL`` in the both
resets test. ``+test=core_reset,reg_reset,both_resets`` still passes, and
``+test=stream,core_reset,both_resets +wait_records=1`` fails::

  BENCH ERROR 115180.737 ns, cycle 115412: AXI_CONTROL is written with 00002800 in a run with wait_records 1

With the check of the written value taken out, the read at the end of the
phase fails instead::

  BENCH ERROR 132685.737 ns, cycle 132952: after both resets: register 008 reads 00002800, expected 00012800 under mask 0001ff0f

Run times
~~~~~~~~~

Sign-off runs ``wait-bench`` and ``wait-cover``, at 8 threads, while another
sign-off shared the machine:

==============================  ===========
step                            seconds
==============================  ===========
lock, design and bench          203
coverage                        297
mutants                         443
==============================  ===========

Gate-level simulation of the new runs has not been run.
