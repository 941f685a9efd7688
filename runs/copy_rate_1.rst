Local copy rate, 2026-12-22, commit ec58bfb
==========================================

The specification claimed that a local copy runs at 0.5 beat per cycle and that the 16 local slots keep that rate for read latencies up to 98 cycles. We measured it with ``make copy-rate``, which queues one local copy of 2000 beats after reset and counts the beats written per cycle over the middle half of its writes. The read latency ``Lr`` is fixed, or spread from ``Lr/2`` to ``Lr``, and request credits come back 8 cycles after their request (the interface's longest) or after 1 to 8 cycles.

=========  ================================  ================================  ==================================
``Lr``     ``Lr`` fixed, credits after 8     ``Lr/2`` to ``Lr``, credits 8     ``Lr`` fixed, credits after 1 to 8
=========  ================================  ================================  ==================================
10         0.451                             0.452                             0.470
30         0.475                             0.468                             0.479
50         0.468                             0.464                             0.468
70         0.407                             0.437                             0.407
90         0.360                             0.406                             0.360
98         0.344                             0.377                             0.344
=========  ================================  ================================  ==================================

The claim does not hold at any latency. We traced the request port over the middle half of two runs with credits back after 8 cycles (a scratch copy of the bench printed every request; the copy was not kept):

::

    Lr 98:  W13 R64 .55 W64 R64 .55 W64 R64 .55 W64 ...   (R reads, W writes, . idle cycles)
    Lr 10:  W6 R24 .5 W24 R24 .5 W24 R24 .5 W24 ...

Writes take the port ahead of reads, and a read is issued only when a slot, a tag and a spare credit allow. The first reads of the copy go out back to back, so their chunks complete and drain back to back, and the slots that free during a burst of writes cannot issue their reads until the burst ends. The read and write bursts therefore stay locked together. At a long ``Lr`` all 16 slots then wait for their returns while the port is idle (64 reads, 55 idle cycles, 64 writes). At a short ``Lr`` the bursts are shorter, and each switch from reads to writes costs about 5 idle cycles, because reads must leave a credit for every write in the 12-cycle drain line and a credit takes 8 cycles to come back.

Meeting 0.5 would take a change of the request arbitration and the drain's start of chunks, which are in the one-cycle request loop and the no-gap drain rule. The RTL was not changed, so the rate stands as a listed miss: the specification, section "Exchange", gives this table in place of the claim, and the README lists it among the open items. The staged throughput is not affected (100 in the sign-off's workload).

Not run here: the local reduce's 1/3 beat per cycle up to ``Lr`` 158 and the receive's 1 beat per cycle up to ``Lc + Lp`` of 21, which the specification keeps from its own derivation.
