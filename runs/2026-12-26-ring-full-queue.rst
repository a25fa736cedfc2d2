Ring full response queue
========================

The ring node queues four busy and error responses and drops a fifth (Interface, Register ring).
The bench's ``ring`` run now ends with a sequence that keeps five requests to the node waiting.
Eleven one-byte requests, which answer error every three cycles while they arrive every two, fill
the queue; two reads, each answered ok behind a train of ten forwarded reads, hold the output with
their six-byte responses while more requests arrive. At the end two busy and two error responses
are queued and a fifth request, a read, answers busy and finds the queue full.

The check is at the ports only: the busy and error responses in request order (twelve errors with
tag 0, busy 2, busy 3, two errors), nothing for tag 5 within 100 cycles, the two ok reads with the
ID word in six bytes, and all 20 forwarded packets unchanged but for the hop. The order between the
ok reads and the queued responses is free and is not checked. It passed with core answer times
from 3 to 450 core cycles, 30 seeds and core periods of 0.94, 1.5 and 3.0 ns (runs of the bench by
hand with ``+test=ring``). The ring run grows from 72.97 to 75.47 us of simulated time.

``signoff run signoff/dpd_tx.toml --only lock,design,bench`` and ``--only mutants,coverage`` pass:
30 of 30 mutants caught, and line coverage rises from 1,573 to 1,584 of 1,594 lines and branch
coverage from 689 to 700 of 710, all in the forward buffer of ``dpd_ring_output``.

Three faults, each in a copy of the RTL with the bench built on it by hand, fail the new check and
nothing else:

.. list-table::
   :header-rows: 1

   * - fault in ``dpd_ring_output``
     - busy and error responses seen
   * - queue five deep
     - twelve errors, busy 2, busy 3, two errors, busy 5: the fifth is answered
   * - no push while full, even when one leaves in the same cycle
     - eleven errors, busy 2, busy 3, two errors, busy 5
   * - queue three deep
     - eleven errors, busy 2, busy 3, two errors

Not settled: four busy responses were not seen queued at once. A read needs four bytes and a gap,
and a busy response takes three cycles to send, so with well-formed requests only the queue was not
seen to hold more than two. A proof of that bound on the ring node, made while the test was
written, is not kept in the repository, and a search for four busy responses queued together ran
out of time.

The specification's ring bullets were made exact from the RTL where this sequence depends on them:
a forwarded packet waits behind the node's own response, a response starts only in a gap, busy is
decided at a request's first byte, and a one-byte request answers error with tag 0.
