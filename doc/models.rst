Protocol models
===============

The miss protocol of the slice is checked by two Murphi models under rumur.
The message model (``model/fpc_msg.m``) follows the requests, bucket reads,
fills, write-backs and write responses of one set. The pipeline model
(``model/fpc_pipe.m``) follows P0 to P4 cycle by cycle with every table that the
pipeline reads and writes. Both are built at the smallest sizes at which
requests collide, and both are checked exhaustively. The rules modelled are
those of the Patmos-FPC specification, sections Slice pipeline and
Miss-status file, and the results are those of the Patmos-FPC interface,
sections Entry format, Results and Collisions.

Message model
-------------

The model holds one set of two ways, two miss-status entries, three
waiting-list rows and the memory that answers the slice. Fingerprints F and G
share the set and the bucket. O and P share the set but belong to another
bucket and are only inserted, so that the two ways see victims while F or G is
read. A step of the slice is a request through P3, a fill or one row of the
walk. Each of these is atomic against the others, because the set term of the
admission rule keeps a fill and the requests of its set apart in the pipeline.

============================== ==========================================================
parameter                      value
============================== ==========================================================
miss-status entries            2
waiting-list rows              3
ways                           2, victim any valid way after the lowest invalid one
requests from the engine       5, at most 2 of them to O or P
read error responses           at most 1
write error responses          at most 1
start states                   4, with G in F's home slot or in another, and F's home
                               slot empty or holding F at address A0
============================== ==========================================================

The shared bucket holds four slots. Slot 2 is F's home slot and slot 1 or 2 is
G's. Slot 0 holds a copy of F at address A1 that another writer left in a slot
that is not its home slot. Every insert carries an address of its own.

============== =================================================================
step           effect
============== =================================================================
request        a lookup or an insert through P3, when a free entry and a free
               row exist
ar             an entry in read issue sends its bucket read
r              one beat of any outstanding read, OKAY or an error, with the two
               beats of one read in order and reads in any order
fill           a fill-ready entry writes its value, hands its list to the walk and
               turns into a write-back of a dirty victim, only while the walk is idle
walk           the walk answers one row
aw             an entry in write-back issue sends AW and W to its home slot
write lands    the memory writes the slot, at any time before B and in any order
               against reads
b              OKAY after the write, or an error with or without the write
============== =================================================================

A message that the receiving state does not expect stops the check: an R beat
for an entry that is not in read wait, a beat out of order, a B for an entry
that is not in write-back wait, and a second read or write outstanding on one
ID.

Data check
~~~~~~~~~~

Ghost state records, for each fingerprint, the address of the latest accepted
insert, whether that value is still held by the cache for lookups (set by the
insert, cleared when the line is evicted dirty), and whether it was lost. Each
lookup takes its expected answer at acceptance. A loss is recorded only at the
two events that the interface allows: a write-back of another fingerprint that
replaces the slot holding the value, and a write-back error that leaves the
slot unchanged. Lookups that are outstanding for the lost value inherit the
loss.

================================================= ====================================================
lookup accepted while                             responses accepted
================================================= ====================================================
the latest insert is held by the cache            PRESENT with its address only
the value is in the index or in a write-back      PRESENT with the latest address, ERROR
the value was replaced by another write-back      as above, and ABSENT
the value was lost to a write-back error          as above, and PRESENT with any earlier address of
                                                  the fingerprint
no insert of the fingerprint has been accepted    what the index gives: PRESENT A0 while the home
                                                  slot holds it, ABSENT, ERROR, and A1 for F
================================================= ====================================================

An insert must get STORED, and every request exactly one response.

Properties
~~~~~~~~~~

========================================== ===================================================
property                                   check
========================================== ===================================================
a fingerprint is in at most one entry      invariant
a fingerprint in an entry is in no way     invariant
no two valid ways with one tag             invariant
responses equal the sequential answer      assertion on every response, table above
lists are answered in acceptance order     assertion in the walk
a read error reaches only lookups ahead    assertion: ERROR for a lookup whose value the cache
of the first merged insert                 holds
every accepted request is answered         deadlock check, see Deadlock below
========================================== ===================================================

Cover properties make the run fail if a collision stops being reachable: both
entries in use, every row in use, a lookup waiting on a write-back, a read and a
write-back of the shared bucket outstanding together, a read error on a list
with a merged insert, and each of the two losses.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The segmented-LRU policy (any valid way can be the victim), parity errors,
pipeline timing, the response queue and the hub, the AXI4 credits of the top,
the index base and bucket size registers, more than one set or slice, the ring,
BIST and resets. Lookup tags are the request numbers, so tag reuse is not
covered.

Pipeline model
--------------

One rule firing is one clock cycle. The rule computes the next state from the
state at the start of the cycle, so every stall and every table read sees the
registers as they stand, as the hardware does. In each cycle the engine may
offer a request, one reading entry may receive its last R beat (with or without
a match), one write-back entry may receive B, and the hub may take the oldest
response. The hub can hold off for any number of cycles.

============================== ==========================================================
parameter                      value
============================== ==========================================================
sets                           2
ways per set                   1
fingerprints                   A and B in set 0, C in set 1
miss-status entries            3
waiting-list rows              3
response places                3
requests from the engine       4
LRU value                      a counter modulo 4 per set, stepped by every P3
start states                   2, cold or with C clean in set 1
============================== ==========================================================

Three entries are needed because the admission term ``E >= k + 1`` admits a
third request into P1 to P3 only when three entries are free. With two entries
the pipeline never holds more than two requests.

The state is the P0 request register, the fill injection register, P1, P2 and
P3, the ways, the LRU values, the LRU writes of the last two P3 steps, the
entries (free, reading, fill ready, filling, write-back wait), the lists, the
walk with its pending row, and the number of response places taken and
reserved. A stage in P1 presents its set, and the way and LRU data it reads
appear in P2 from the state at the end of P1. P3 decides on that data and
writes the way at the end of the cycle. The input queue is a source that
refills P0 when it empties.

Only the stalls and bypasses of the specification are modelled:

* A request enters P1 only with ``E >= k + 1``, ``L >= k + 1`` and ``Q >= k + 1``.
* No insert or fill of its set may be in P1 or P2 (the set term, for requests and fills).
* No insert or fill may be in P2 (the write term, for requests and fills).
* P0 admits nothing while the walk waits for a place.
* The fill injection register overtakes P0 and is exempt from the resource terms.
* One fill is in P1 to P3 or in the walk at a time.
* The walk reserves a place only when the free places exceed ``k``.
* The LRU value in P3 is replaced by the newer of the two previous P3 writes to its set.
* An entry's next state combines a P3 merge with a last beat or a B in the same cycle.

================================================ ===================================================
property                                         check
================================================ ===================================================
no response is dropped                           places taken and reserved never exceed the queue
no read and write of the way port in one cycle   assertion at every way write
a set is read only after every older write       assertion at every way write: no younger reader of
                                                 the set in P1 or P2, and the writer's copy equals
                                                 the set
a fill never overwrites an acknowledged insert   assertion at the fill's way write
the LRU value used in P3 is current              assertion in P3
one fill in P1 to P3 or in the walk              invariant
ownership, as in the message model               three invariants
every accepted request is answered               deadlock check
================================================ ===================================================

Cover properties require a full pipeline, three requests in P1 to P3, P3
forwarding from both older writes, every entry in use with a request held, a
fill waiting beside a held request, a list of three rows, a write-back entry
with a waiting row, every place taken or reserved, the walk waiting for a
place, and the walk running beside two requests in flight.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses and response values (the message model checks them), the LRU policy
itself, victim choice (one way per set), parity, the AR and write-back issue
and their credits, single R beats, the input-queue credits, the eight places
and four hub credits of the real queue, BIST and the zero-initialization.
Requests are bounded, so starvation of the walk under an endless stream of hits
is not checked.

Deadlock
--------

Every transition consumes something bounded (a request, a beat, a row, a
response), so apart from idle cycles the state graph has no loops. When every
request is answered and nothing is outstanding, the model starts again from its
start state. Any other state from which no transition changes the state is a
deadlock under rumur's default check, so a clean run means that every accepted
request is answered on every path. rumur's own liveness check gives the same
result but took 214 s on an earlier and smaller version of the pipeline model
(596,180 states, 29 s for the deadlock check), so it is not used.

Decisions taken in the models
-----------------------------

These points are not fixed by the specification and must be met by the RTL.

1. A place that the walk reserves in a cycle is not offered to P0 in that
   cycle (see the first finding below).
2. The fill reads its entry in P3. No insert of its set can merge onto the
   entry after the cycle in which the fill enters P1, so this gives the same
   value as reading it in P1.
3. ``k`` counts requests in P1 to P3, not fills, because a fill takes no place,
   entry or row.
4. An insert in P1 to P3 is a writer for the set and write terms even when it
   will merge onto an entry and not write the way.
5. The walk reserves a place and reads a row in one cycle, writes the response
   in the next, and frees the row when it reads it. A lookup row and a P3
   response can be written into the queue in the same cycle, and a place that
   the hub frees in a cycle can be filled in that cycle.
6. The fill injection register takes the lowest-numbered fill-ready entry, one
   cycle after its last beat.
7. LRU forwarding covers fills as well as requests.
8. A write-back with an error response may or may not have written the slot.
9. A waiting-list row holds the kind and the request number, which stands for
   a lookup's tag and gives an insert's address.

Findings on the specification
-----------------------------

Admission and the walk in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walk reserves when the free places exceed ``k``, and P0 admits when
``Q >= k + 1``. Both read the same counts, so with exactly ``k + 1`` unreserved
places both go ahead in one cycle and the queue is promised one place more
than it has. The fix of DR-18 in the design review leaves this case open.
With the hub holding off, the last hit finds no place. The trace
below has three places and the hub takes nothing. Before it, lookup A missed
and its read returned no match, and insert C (STORED, place 1) wrote C into
set 1.

In the table, LC1 and LC2 are two lookups of C, and the places column gives
the places taken and reserved at the start of the cycle.

===== ===== ===== ===== ====== ====== ===================================================
cycle P0    P1    P2    P3     places event
===== ===== ===== ===== ====== ====== ===================================================
11    LC1               fill A 1, 0   fill A writes nothing and gives the walk one row,
                                      LC1 enters P1
12    LC2   LC1                1, 0   with k = 1 and two places free, the walk reserves
                                      and LC2 enters P1
13          LC2   LC1          1, 1   the walk writes ABSENT for A
14                LC2   LC1    2, 0   LC1 hits and writes PRESENT
15                      LC2    3, 0   LC2 hits and finds no place
===== ===== ===== ===== ====== ====== ===================================================

The model counts the walk's reservation before it admits, which removes the
failure. The specification should state that order. ``make model-variants``
rebuilds the model with the literal reading and expects this failure.

The set term and the rate of inserts to one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A set term that also covers P3 lets two inserts to one set enter P1 only four
cycles apart, against the one every three that the interface states. The set
term on P1 and P2, as specified, passes every check and gives three cycles, and
never fewer, between inserts to one set. Its P2 part adds nothing to the write
term.

The hold on P0 while the walk waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the walk's reservation is counted first, the hold is implied by the place
term. The walk waits only when the free places do not exceed ``k``, and then
``Q >= k + 1`` fails as well. The model without the hold passes. It is kept
because it costs nothing.

LRU forwarding from fills
~~~~~~~~~~~~~~~~~~~~~~~~~

A request of a fill's set enters P1 only in the cycle after the fill's P3, and
reads the LRU after the fill has written it, so forwarding from a fill is never
used. The model passes with forwarding from requests only.

Write-back errors
~~~~~~~~~~~~~~~~~

A write-back error that leaves the slot unchanged makes later lookups return the
address that the slot held before, which can be older than an acknowledged
insert. The interface allows it as a loss.

Counterexamples for the testbench
---------------------------------

Each case below failed in a model that broke one rule, and each becomes a bench
case on the RTL. The RTL sizes (12 entries, 32 rows, eight places) need more
requests to reach the same state, but the order of events is the same.

Stale copy in a lower slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the older bucket match (home slot first, else the lowest matching slot),
the model returns a superseded address (DR-05 and DR-15 in the design
review). F and G share home slot 2, and slot 0 holds F at A1.

1. Insert F at A2 and insert G at A3, both written dirty into the two ways.
2. Insert O evicts F, so entry 0 writes back F at A2. Lookup F waits on entry 0.
3. Insert P evicts G, so entry 1 writes back G at A3.
4. Both write-backs land, F first, so the home slot holds G at A3.
5. B for entry 0 returns OKAY, and entry 0 reads the bucket for the waiting lookup.
6. The home slot does not match, slot 0 does, and the lookup gets PRESENT A1.

The expected answer is ABSENT. The same rule also returns A1 when F's
write-back in step 4 gets an error response and leaves the slot empty.
``make model-variants`` expects this failure.

Read error and a merged insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookup F misses and reads, insert F at A3 merges (STORED), lookup F merges.
Beat 0 is OKAY and beat 1 an error. The walk must answer the first lookup with
ERROR and the second with PRESENT A3 (DR-14). A walk that keeps ERROR after the
insert row fails the data check.

Fill overtaking an insert
~~~~~~~~~~~~~~~~~~~~~~~~~

A fill that does not obey the set term reads its set before an older insert
writes it (DR-16). Lookup A has missed and entry 0 is fill ready with A found
in the bucket.

===== ======== ======== ======== ==================================================
cycle P1       P2       P3       event
===== ======== ======== ======== ==================================================
8     insert B                   fill A leaves its register, as no writer is in P2
9     fill A   insert B          fill A reads set 0
10             fill A   insert B insert B misses and writes B, STORED
11                      fill A   fill A takes the way it read as empty and writes
                                 A over B
===== ======== ======== ======== ==================================================

With the set term, fill A leaves its register in cycle 10 at the earliest and
reads after B's write.

Write response in the cycle of a merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insert A and then insert B to set 0 leave entry 0 writing back A with an empty
list. Lookup A reaches P3, misses and appends to entry 0, and in the same cycle
B for entry 0 arrives. The entry must go to read issue. An entry that decides
on the list as it stood at the start of the cycle goes free, and lookup A is
never answered.

Miss storm
~~~~~~~~~~

Three lookups of A enter back to back. The first allocates an entry and the
others merge, so all three rows are in use. The read returns and the fill waits
in its register while a fourth lookup of A is held in P0 by ``L >= k + 1``. A
fill that waits behind the held request deadlocks (DR-02). The same happens
when the fill must meet the resource terms.

Second fill during a walk
~~~~~~~~~~~~~~~~~~~~~~~~~

Lookup A and lookup B, both of set 0, miss. The read for A returns, fill A
passes P1 to P3, and the read for B returns while fill A is in P3. In the next cycle the
walk holds A's list and fill B is ready. Fill B must wait until the walk is
idle (DR-01). A model that let it enter P1 in that cycle fails the one-fill
invariant.

Other rules removed one at a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================== ===========================================
rule removed                                           first failure
====================================================== ===========================================
set term for requests                                  set read before an older write
write term for requests or for fills                   way read and way write in one cycle
LRU forwarding from the older of the two writes        stale LRU value in P3
walk reserving whenever a place is free, without ``k`` response dropped
B judging the list as it was at the start of the cycle deadlock
insert hit not setting dirty                           PRESENT with an earlier address
dirty victim dropped without a write-back              ABSENT for a cached value
lookup not matching a write-back entry                 a fingerprint in two entries
write-back to a slot other than the home slot          ABSENT for a value the index holds
====================================================== ===========================================

Running
-------

``make model`` builds and runs both models, and ``make model-variants`` runs the
two variants of the results table, each of which must fail with its own error.
The rules live in ``model/model.mk``, which the project makefile includes, and
can also be run as ``make -f model/model.mk model``. rumur generates the C, which is compiled with
``cc -O2 -mcx16`` and run with four threads. The generated files, binaries and
logs are placed in ``MODEL_BUILD``.

=============== =============== ==================================================
variable        default         use
=============== =============== ==================================================
MODEL_BUILD     build/model     generated C, verifiers and logs
MODEL_THREADS   4               verifier threads, fixed when the C is generated
RUMUR           rumur
MODEL_CC        cc
MODEL_CFLAGS    -O2 -mcx16
=============== =============== ==================================================

A run passes when the verifier exits with status 0 and reports no error. The
log of each run is ``MODEL_BUILD/<name>.log``. The figures below were measured
with four threads and ``--pack-state off``.

============================== ========== ============ ======== ===========================
run                            states     rules fired  time     outcome
============================== ========== ============ ======== ===========================
fpc_msg                        5,037,124  11,448,982   23 s     no error
fpc_pipe                       1,679,193  5,890,739    77 s     no error
fpc_msg_lowest_slot            about 1.0M about 1.6M   5 s      PRESENT with an address
                                                                other than the sequential
                                                                answer, as expected
fpc_pipe_same_cycle_admission  about 0.3M about 0.8M   10 s     response dropped, as
                                                                expected
============================== ========== ============ ======== ===========================

The counts of the two failing variants vary from run to run, because the
threads stop at the first error they find. ``make model`` takes about two
minutes including generation and compilation, and ``make model-variants``
about 35 s. The message model at six requests takes 64.6 million states and
353 s, over the five-minute limit, which is why it runs at five.
