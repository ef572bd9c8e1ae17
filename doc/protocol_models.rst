Protocol models
===============

The allocator in the top grants each crossbar output to one input per cycle, on the credits and packet locks of the (lane, carrier) queues (Garfish-FHR specification, Allocator, credits and locks). Arbitration reads the credit counts and locks while its grants and the credit returns of the lanes change them. The protocol was therefore checked with two Murphi models before the allocator RTL was written.

Both models are in ``proto/`` and are checked with Rumur. The first model describes the messages between senders, allocator and queue manager. The second model describes the allocator pipeline cycle by cycle. Both use the smallest size at which requests collide, which is two inputs, one lane, two carriers, two credits and two queue slots per carrier, and packets of one or two beats.

Running the models
------------------

You run both models with ``make model``. The target installs the ``rumur`` package with apt-get if the command is missing, generates and compiles each verifier in ``build/proto/`` (C compiled with ``-O2 -mcx16``), and runs the verifiers one after the other with four threads. A model fails the target when it reports an error, prints no pass line or runs longer than 300 seconds. The same target then proves the reset hand-over of the staging FIFO (see Staging FIFO hand-over). When all of these have passed, the target writes their summary lines to ``build/proto/MODELS_PASSED``. The models are not part of CI.

Message model
-------------

``fhr_credit_lock.m`` treats every step as one atomic message. Each sender chooses a carrier and a packet length of one or two beats, and writes beats into a two-entry input buffer. The allocator grants any eligible head. Granted beats travel to their queue in order, and each carrier has a separate channel. The lane reads beats from any non-empty queue at any time, and the credit returns travel back as separate messages.

A MAC reset may occur in the middle of any packet. The partition closes the cut packet with a last beat, so the top sees ordinary beats and a last beat. The model sends the rest of the packet up to its stated length, which for packets of one or two beats gives the same beats as closing it at once. Inputs and carriers are scalarsets, so Rumur reduces states that differ only by their numbering.

A message that the receiving state does not expect stops the check. The queue manager rejects a first beat inside an open packet, a beat outside a packet, a beat of another input, a beat out of order, a last flag away from the stated length and a write into a full queue. The allocator rejects a credit return when every credit is already home.

Pipeline model
--------------

``fhr_alloc_pipeline.m`` has one rule, the clock edge. Its parameters are the inputs from outside the allocator in that cycle: whether each sender writes a beat and which packet it starts, and which queue the lane reads. Every register is loaded at the edge from registered values only.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at the edge from
   * - Grant register and round-robin pointer
     - arbitration on the registered buffer heads, credit counts and locks
   * - Credit counter of each carrier
     - the registered count, less one for the beat in the grant register, plus one for a credit return leaving the return path
   * - Lock of each carrier
     - the beat in the grant register. A last beat frees the lock, and any other beat holds it for its input
   * - First-beat flag of each input
     - the last flag of the granted beat, for the granted input. Set at reset
   * - Age order of the lane
     - the grant of a first beat, which makes the winner the most recent. With two inputs the order is one bit, and at reset input 0 is the older
   * - Queue compare of the two heads
     - both heads valid and on one carrier. Clear at reset
   * - Kept flag of each input
     - the head valid and not granted. Clear at reset
   * - Input buffer
     - the granted head is popped, and the sender's beat is written
   * - Hold register of the granted input
     - the granted head
   * - Crossbar output register
     - the hold register selected by the grant register
   * - Receive register
     - the crossbar output register
   * - Queue
     - the receive register (write), and the lane's read
   * - Credit return path
     - a two-register shift path from the queue read to the counter

There is no stall on the beat path. The counters and locks take a grant one cycle after the grant register, so arbitration reads them corrected for the beat in the grant register. The counter of that beat's carrier counts one less, and its lock is held for the granted input unless the beat was a last beat. This is the one bypass, and it comes from a register. A credit return that reaches a counter is seen by arbitration one cycle later.

An input is eligible when its head's carrier has credit, when its head is not a first beat or the lock is free, and when it is not held back. The first-beat flag stands for the compare with the lock owner. An input is held back when it has a first beat and an older input has a first beat that may share its queue. That is decided from the registered compare of the two heads while both heads are kept, and for any waiting first beat when either head changed at the last edge. In the RTL the wider case is limited to first beats of the same lane, which the model of one lane does not show. Before the age order was added, the model was also run once with a three-register return path, and it passed with 911,746 states in 190 seconds.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No credit is lost or duplicated
     - invariant that for each carrier the credit count plus the beats in flight, the beats in the queue and the credit returns in flight equals the credits at reset
   * - No queue overflow
     - assertion at every queue write, before the read of that cycle
   * - Ownership
     - invariant that a carrier lock is held exactly by the input that is in the middle of a packet on that carrier. A second invariant replays the beats in flight onto the queue's open packet and requires the result to agree with the lock
   * - Data and order
     - assertions at the queue write on the source, index, last flag and stated length of every beat
   * - No grant without credit
     - assertion in the pipeline model on the registered count of the granted carrier
   * - Grant and return on one counter in one cycle
     - both apply. A cover shows the case is reached, and the conservation invariant fails if either term is dropped
   * - Round robin
     - assertion in the pipeline model that an eligible input with priority wins, and that an eligible input that loses has priority in the next cycle
   * - Hold-back
     - invariant in the pipeline model that every input with an older first beat of the same queue waiting is held back. Two more invariants require a kept head to be still at its buffer and the registered compare to agree with two kept heads. A cover shows a new head held back by a first beat of the other carrier
   * - Lock check by the first-beat flag
     - assertion in the pipeline model, at every grant, that the winner's first-beat flag is set exactly when it does not hold the lock of its head's queue
   * - Order of lock awards
     - invariant in the pipeline model that, while an input's first beat waits for a queue, each other input is awarded that queue at most once. A counter per input, which is not part of the RTL, counts these awards and is cleared at an award to that input. A second invariant requires each first-beat flag to match the input's next beat. Covers show a first beat held back by an older rival, and a younger input waiting for a lock that an older one holds
   * - Deadlock freedom
     - Rumur's deadlock detection, an invariant that some progress rule is enabled unless the system is idle, and an invariant that every blocked head waits on a credit in flight, on a lock owner that is still sending, or on an older rival that is not held back itself
   * - Every packet can finish
     - Rumur liveness property that from each reachable state a state with every sender idle, every buffer empty, every lock free and every credit home can be reached

Results
-------

The figures below are from ``make model MODEL_THREADS=3`` on the project machine. The two Murphi models took 124 seconds in all, with generation and compilation. The pipeline model includes the age order of the lane, the registered head compare and the counters and locks one cycle behind the grant register, and input 1 starts packets on carrier 0 only (see below).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``fhr_credit_lock``
     - 198,131
     - 972,716
     - 8 s
     - no error found
   * - ``fhr_alloc_pipeline``
     - 330,000
     - 2,889,485
     - 110 s
     - no error found

Every cover was hit in both models. The models found no fault in the protocol. To show that the checks work, each check was made to fail once with a changed copy of a model, outside the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Check that failed
   * - Lock check removed from eligibility
     - both
     - lock ownership invariant. With the invariants removed, the queue's "first beat inside an open packet"
   * - MAC reset drops the rest of the frame
     - message
     - lock ownership invariant. With the invariants removed, the queue's "first beat inside an open packet"
   * - Last beat does not free the lock, invariants removed
     - message
     - Rumur deadlock detection, and the liveness property when deadlock detection is off
   * - Grant wins over a credit return in the same cycle
     - pipeline
     - credit conservation
   * - Credit return wins over a grant in the same cycle
     - pipeline
     - credit conservation
   * - Credit return bypassed into the credit check
     - pipeline
     - no grant without credit
   * - Fixed priority instead of round robin
     - pipeline
     - round robin
   * - First-beat flag left out of the hold-back, so that a lock holder is held back too
     - pipeline
     - some progress rule is enabled
   * - Age order not updated at an award
     - pipeline
     - a waiting first beat is passed at most INPUTS - 1 times
   * - Younger rival holds a first beat back instead of an older one
     - pipeline
     - every blocked head waits on work in progress
   * - Hold-back from the registered compare alone, without the wider hold of a new head
     - pipeline
     - every older first beat of the same queue holds a head back
   * - Credit read without the correction for the grant register
     - pipeline
     - credits are conserved
   * - Lock read without the correction for the grant register
     - pipeline
     - queue, beats in flight and lock agree

Decisions
---------

The RTL and the interface specification follow these decisions.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - A grant and a credit return reach one counter in the same cycle
     - Both apply, and the counter keeps its value. If either term wins, a credit is lost or created at every such cycle
   * - Which credit count arbitration reads
     - The registered count, corrected for the beat in the grant register, which the count takes one cycle later. A return reaching the counter in the current cycle is not bypassed into the check. That bypass would keep credits correct, but it puts the return path into the one-period arbitration path
   * - How a first beat's lock is checked
     - By the input's first-beat flag. A first beat needs a free lock and any other beat none, because an input holds the lock of its head's queue exactly when its head is not a first beat. The lock owner is read back only
   * - Which heads the hold-back compares
     - The compare of two heads is registered one cycle ahead. A head that changed at the last edge is taken to share a queue with every waiting first beat of its lane for that cycle, so the rule never holds back fewer inputs than the exact one
   * - Width of a credit counter
     - Seven bits per (lane, carrier), because the count runs from 0 to 64 and resets to 64
   * - Scope of a lock
     - One lock per (lane, carrier), a valid bit and a 3-bit owner, so carriers interleave on a lane while a queue holds one packet at a time
   * - How the allocator knows a first beat
     - The crossbar beat has no first flag. A head beat counts as a first beat when its input holds no lock on that queue. The ownership invariant shows this equals a packet flag kept per input
   * - A single-beat packet
     - It must pass the lock check like any other beat. It neither takes nor keeps the lock
   * - When the lock is freed
     - At the grant of the last beat, not at the queue write. This is safe because every beat to one lane takes the same fixed path of hold register, crossbar output register and receive register. A transit register may be added on a whole link, but not between one input's hold register and the crossbar
   * - A MAC reset cuts a frame
     - The partition closes the message with a last beat, which frees the lock. The allocator never clears a lock because of a MAC reset, and it uses no MAC reset
   * - A core reset
     - Allocator, input buffers, return path and queues reset together, with every counter at 64 and every lock free. The null transfers that a lane sends after reset return no credit
   * - Room for a queue write
     - A write does not count on a slot that a read frees in the same cycle. The credits alone keep the queue from overflowing
   * - Who gets a free lock
     - The waiting input that was awarded a lock on the lane least recently. The output's pointer alone moves on the beats of every carrier and can pass one input at every free lock. The age order is kept per lane, not per queue, which costs 28 flops per lane instead of a last holder per queue. The hold-back is computed in the same cycle, so neither a first beat without a rival nor a beat inside a packet ever waits

What the models leave out
-------------------------

The models check the lock and credit protocol of one lane at the smallest colliding size. They leave out the following.

* Credits and queue slots are 2, not 64, and packets have at most two beats. A MAC reset therefore cuts a packet just before its last beat.
* Only two inputs and one output are modelled. Arbitration among eight inputs, the other seven outputs and destination 8 (the configuration decoder, with its own credit count) are not modelled, nor are the configuration beats that inputs 1 to 7 drop at their input buffers. The round-robin check is exact only for two inputs.
* The sender's credit link to its input buffer (a 4-cycle loop and 5 entries) is replaced by a buffer of two entries that a sender may write whenever it has room. The RTL's choice of the next head, from the entry behind the head or straight from the link, is not modelled.
* A beat carries its source, index, carrier, last flag and stated length. Its data, byte count and realignment are not modelled.
* The ``CREDIT`` and ``LOCK`` read-back and the latency monitor are not modelled.
* The pipeline model has no MAC reset, because the top sees a cut frame as ordinary beats and a last beat, and the sender already chooses freely when to send. The message model covers the reset.
* Neither model has a core reset rule. A core reset of everything together leads from any state to the start state, which is already explored, and such a rule would make the liveness check pass trivially. The core reset synchronizers of the top and the partitions may release one cycle apart, which is harmless because no frame is accepted during the 256 cycles of table clearing after reset. The models do not check this.
* The queue manager's bank rules and the lane's backpressure are replaced by a free choice of which queue is read, if any.
* Queue contents are kept as a count. Order is checked where beats enter the queue.
* Rumur liveness shows that an idle state can always be reached, not that it is reached under every fair schedule.
* With two inputs, round robin alone already passes a waiting input at most once, so the award-order invariant cannot show the starving case in the Garfish-FHR design review. That case needs a third input on another carrier of the lane, and the testbench checks it with three ports. The changed copy with a frozen age order shows that the invariant works.
* The pipeline model has one lane, so the wider hold-back of a new head covers every waiting first beat. The lane compare that limits it in the RTL is not modelled. The testbench's workload, which holds ``LAT_MAX`` to 5 with every port on a lane of its own, passes with it.
* In the pipeline model input 1 starts packets on carrier 0 only, which keeps the check well within five minutes. The model with both inputs on both carriers passed once, with 905,684 states in 200 seconds on three threads, before the registered head compare and the counters behind the grant register were added.

Counterexamples and bench tests
-------------------------------

The models as committed found no counterexample. The failures of the changed copies above describe the cases that the RTL must handle, and each is written here as a bench test. The lane and carrier numbers are examples.

Single-beat packet against an open lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, input 0 opens a two-beat packet on carrier 1 and its first beat is granted. Input 1 has a one-beat packet for carrier 1 at its head. Without the lock check it is granted and lands inside the packet of input 0.

In the bench test, port 0 sends a 1,500-byte IQ message to lane 2, carrier 5, at line rate. While it is being forwarded, port 1 sends a message of one beat (payload size of 4 bytes) to lane 2, carrier 5. Lane 2 must show the message of port 0 whole on carrier 5, followed by the message of port 1, each with ``tlast`` at its stated length, and ``LOCK[2][5]`` must read free at the end. Give the test a time-out, so that a lock that is not freed fails it.

MAC reset in the middle of a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, input 0 sends the first beat of a two-beat packet on carrier 1, and its MAC is reset. If the rest of the frame is dropped, the lock stays with input 0. Its next packet on carrier 1 is then taken as a continuation and lands inside the cut packet, and a packet of input 1 on carrier 1 waits forever.

In the bench test, port 0 sends a 1,500-byte message to lane 3, carrier 2. Assert ``mac0_rst_n`` after about 50 beats of it have reached the lane, while port 1 has a message for lane 3, carrier 2, waiting. After the reset, port 0 sends one message to lane 3, carrier 2, and one to lane 3, carrier 6. The cut message must arrive closed with ``tlast`` in the beat of its last byte that reached the parser, and be counted. The message of port 1 must follow whole, both new messages of port 0 must arrive as packets of their own, and ``LOCK[3][2]`` must read free at the end.

Grant and credit return on one counter in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, the count of carrier 0 is 1, a credit return for carrier 0 reaches the counter, and a head for carrier 0 is granted in the same cycle. If the grant wins, one credit is lost. If the return wins, one credit is created.

In the bench test, you first hold ``lane6_tready`` low after reset and count the beats that port 4 gets granted to lane 6, carrier 3, before the allocator stops. This count includes the beats held in the lane's skid buffer. Port 4 then streams 2,000 beats to lane 6, carrier 3, with ``lane6_tready`` random at 50%, so that returns and grants meet on that counter many times. After the queue has drained, repeat the first measurement. Both counts must be equal, every beat must arrive, and once the queue has drained ``CREDIT[6][3]`` must read 64.

Credit return in a cycle when the count is zero
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, the count of carrier 0 is zero with a head waiting, and a return arrives. A bypass grants in that cycle, on a count of zero.

In the bench test, port 2 sends to lane 1, carrier 0, with ``lane1_tready`` low until ``CREDIT[1][0]`` reads zero and port 2 still has a beat waiting. Raise ``lane1_tready`` for one cycle. The bench checks that no grant goes to a (lane, carrier) whose registered count is zero, and that the waiting beat is granted in the cycle after the counter reads 1.

Two inputs with backlog on one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, fixed priority lets an eligible input lose twice in a row.

In the bench test, ports 0 and 1 each send a burst from a full staging FIFO to lane 5, on carriers 0 and 1. Grants to lane 5 must alternate between the two ports, and lane 5 must receive one beat in every cycle while both have beats waiting.

Hold-back of a lock holder
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace, input 1 takes the lock of carrier 0 with the first beat of a two-beat packet. Input 0, now the older input on the lane, then has a first beat for carrier 0 at its head when input 1's second beat reaches its own. A hold-back that does not check the first-beat flag stops that second beat, and the lock is never freed.

In the bench test (``+test=carriers``, lock fairness phases), ports 0 and 1 send long messages to one queue of a lane that takes a beat every second cycle, and seven ports queue messages behind a slow holder. Every message must arrive whole, and the waiting ports must take the lock in the order of their last awards on the lane.

Queue state behind the grant register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing traces of the copies without the correction, a grant takes the last credit of a carrier or its lock, and in the next cycle arbitration reads the count or the lock as it was before that grant. Without the credit correction a second beat is granted on the same credit, and without the lock correction a first beat of the other input takes the lock that the grant has just taken. The bench tests "Grant and credit return on one counter in one cycle", "Credit return in a cycle when the count is zero" and "Single-beat packet against an open lock" above come near these cases. Two cases in ``+test=core_reset`` reach a second request in the cycle right after such a grant by construction, seen from the pins and registers alone. Changed copies of the allocator (see the end of the next section) show that several other runs reach it as well.

For the credit, port 2 sends a message of 113 beats to lane 1, carrier 0, while ``lane1_tready`` is low. The MAC is held off only once port 2's crossbar input is full, and ``CREDIT[1][0]`` then reads zero. The lane takes one beat in a single ready cycle, which returns one credit. Its grant leaves the next beat of the same message at the head in the following cycle, at a count of zero again. ``CREDIT[1][0]`` must read zero afterwards and ``LOCK[1][0]`` must stay with port 2, and the message must arrive whole once the lane is released.

For the lock, the second round of the next test brings port 1's first beat for a queue to the head in the cycle after port 0's first beat for the same queue has taken its free lock.

Two first beats for one queue in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the failing trace of the copy without the wider hold, both inputs present a first beat for carrier 0 in the same cycle after reset. In the next cycle both heads are new and the registered compare is still clear, so input 1 takes the free lock although input 0 is the older.

The bench test for it sends, after a core reset, the first beats of one message from port 0 and one from port 1 to the same lane and carrier so that they reach their crossbar inputs in the same cycle. Port 0's message must arrive first and whole, then port 1's.

``+test=core_reset`` runs it after its last core reset, in two rounds. Right after a core reset the award order and the round robin both put port 0 first, so the round robin alone would give port 0 the lock. Each round therefore begins with port 0 sending a long message to lane 4, carrier 1, and port 1 a one-beat message to carrier 2 while it flows. Port 0 then holds the older award on lane 4, and the lane's round robin stands at port 1.

The bench cannot see the crossbar inputs, so it lines the first beats up behind parked beats. Lanes 6 and 7 are stopped, and ports 0 and 1 each send a message of 73 beats to carrier 5 of one of them, followed by their message to lane 4, carrier 3. A stopped lane takes 64 beats into the queue and reads 8 more toward its pins, so each last beat waits at a zero count, with the first beat for lane 4 behind it. Each stopped lane then gets one ready cycle. The returned credit is granted to the parked last beat, and the first beat for lane 4 is at the head in the next cycle. Configuration messages come in on port 0 behind its parked beat, so the bench reads the parked queues only afterwards. Both counts must read zero and both locks free, which shows that each returned credit went to the parked last beat.

In the first round both lanes get their ready cycle together, so the two first beats reach the heads in the same cycle. In the second round lane 7 gets it one cycle later, so port 1's first beat comes in the cycle after port 0's first beat has taken the lock. In both rounds lane 4, carrier 3 must take port 0's message whole, then port 1's.

Each of these cases was made to fail once with a changed copy of the allocator, outside the repository. In the other runs of the bench, only the missing lock correction and the missing credit correction showed.

.. list-table::
   :header-rows: 1

   * - Change
     - Failure in ``+test=core_reset``
     - Other runs that failed
   * - Hold-back from the registered compare alone, without the wider hold of a new head
     - first round: lane 4, carrier 3 took port 1's message first
     - none
   * - Lock read without the correction for the grant register
     - first round: port 1's first beat landed inside port 0's message
     - ``workload``, ``mac_reset``, ``random``, ``queues``, ``carriers``
   * - Credit read without the correction for the grant register
     - ``CREDIT[1][0]`` read 91 after the single ready cycle
     - ``random``, ``carriers``, ``short``

Staging FIFO hand-over
----------------------

The reset hand-over of the staging FIFO is checked on its RTL with SymbiYosys, not with Rumur. The specification (Staging FIFO hand-over) gives the assumptions, the properties and the results. The check is ``proto/fhr_staging_reset.sby``. Its top, ``proto/fhr_staging_reset_check.sv``, drives ``fhr_staging_fifo`` and its two ``fhr_reset_sync`` instances from a clock and reset generator and holds the session checks. ``proto/fhr_sync_model.sv`` replaces ``fhr_sync`` with a synchronizer that may catch a bit one edge late, and ``proto/fhr_clock_gate_model.sv`` replaces the kit's clock gate with a latch and an AND gate.

A step of the proof is one core clock edge, and the MAC clock has an edge in every second or third step. The two clocks are gated from the step, and ``formalff -declockgate`` turns each flop into one that is enabled by the edge of its own clock, so that the proof runs on a single clock with ABC's PDR engine.

The check has six tasks. ``make model`` runs ``lemmas``, ``slots``, ``cover`` and ``bad`` after the Murphi models, in about 4.5 minutes on one thread.

.. list-table::
   :header-rows: 1

   * - Task
     - Design and depth
     - Expected result
     - Time
   * - ``lemmas``
     - ``rtl/fhr_staging_fifo.sv``, 12
     - every lemma proven
     - 31 s
   * - ``slots``
     - ``rtl/fhr_staging_fifo.sv``, 4
     - every lemma and both slot properties proven
     - 155 s
   * - ``cover``
     - ``rtl/fhr_staging_fifo.sv``, 12
     - all three covers reached
     - 25 s
   * - ``bad``
     - ``rtl/fhr_staging_fifo.sv`` patched with ``tests/cases/staging_fifo_core_stays_open.patch``, 12
     - a failed lemma
     - 20 to 50 s
   * - ``slots_full``
     - ``rtl/fhr_staging_fifo.sv``, 12, with the lemmas taken as given
     - both slot properties proven, which was not reached (no failure within 60 steps)
     - stopped after 37 minutes
   * - ``free``
     - ``rtl/fhr_staging_fifo.sv``, 12, both clocks free
     - a failed lemma (see the specification, Clock ratio)
     - 2 s

A task that ends otherwise, or that runs longer than 900 seconds, fails the target. The logs and traces are in ``build/proto/staging_reset_*``. To run one task alone, for example ``free``, use ``sby -f -d build/proto/staging_reset_free proto/fhr_staging_reset.sby free`` from the top of the repository.
