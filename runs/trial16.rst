Allocator with a registered head check, trial
=============================================

Run ``trial16`` built the top from commit ``65ced6d`` with the working
change in ``trial16/allocator_registered_check.patch``, at ten threads, up
to the scan stage, with the partition's views of run ``pass6`` (the same
partition as ``pass5``). It tests one way to cut the allocator's loop. The
input buffers hand the allocator the two beats that each head can load next
(the beat behind it for a grant, the head kept otherwise), and the
allocator registers the credit and lock check of each head a cycle ahead
for both, from the counts and locks of the next cycle. Only the correction
for this cycle's grant stays late. It consists of an OR over the heads
whose grant takes the candidate's queue, and the grant's select between the
two candidates. The
heads then request from a register. The change was not kept.

Function
--------

An immediate assertion in the allocator compared the registered check with
the check made on the head itself in every cycle with a valid head.
``signoff run signoff/fhr_top.toml --only lock,design,bench,mutants,coverage
-j 3`` passed on the changed RTL (bench 23 of 23, mutants and coverage
passed), with the same figures as before (``bench_cycles`` 12,665,
``bench_xbar_latency_max`` 5). Verilator evaluates immediate assertions in
the bench by default. Whether the assertion fires on a bad case was not
tried. A proof of the same equality was attempted with SymbiYosys on the
allocator alone, its heads loaded as the buffers load them. The k-induction
run with yices did not end in 15 minutes, ABC's ``pdr`` did not end in 20,
and ABC's ``ind`` at two frames returned undecided. None of these counts as a
proof.

Synthesis and placement
-----------------------

The allocator grew from 21,450 to 31,937 cells at synthesis, and the top
from 53,476 to 64,936, because each of the 16 candidates selects three
flags of 128 queues and compares its queue with the eight heads.
Placement's repair started from -893.7 ps on ``u_allocator/head_ready[7]``
and ended at -8.1 ps. After the scan stage, with ideal clocks at SS on
placement's wires, the core clock read -16.7 ps (TNS -64.8 ps over seven
``head_ready`` endpoints), against +22.4 ps in ``trial9`` before the
change.

The worst path now starts at ``u_allocator/head_first[6]``. The hold-back
of a first beat behind an older rival (``behind``), the request, the round
robin and the grant reach 725.8 ps, the grant's fanout tree takes 109 ps,
and the candidate's correction and select take the rest:

.. code-block:: text

   Startpoint: u_allocator/head_first[6]$_SDFF_PN1_
   Endpoint: u_allocator/head_ready[2]$_DFF_P_
    114.7  114.7 ^ u_allocator/head_first[6]$_SDFF_PN1_/QN (SDFHx2_ASAP7_75t_R)
     39.5  690.6 ^ u_allocator/_36937_/Y (NOR3x2_ASAP7_75t_L)
     35.3  725.8 v u_allocator/_36938_/Y (INVx5_ASAP7_75t_L)
     40.9  834.8 v load_slew1395/Y (BUFx16f_ASAP7_75t_L)
     45.7 1029.2 ^ u_allocator/_53166_/Y (AOI22x1_ASAP7_75t_L)
          -16.7   slack (VIOLATED)

The same front end into the buffers' head registers read +4.7 ps
(``g_input[5].u_buffer/head_carrier_code[0]``). The link's bypass into
the candidates is as long: ``u_port4``'s ``xbi_dest[0]`` (156.9 ps clock
to output in the partition's view) fans out to the 48 lane selects of the
candidates and reached ``head_ready[4]`` at 1,049.7 ps at the end of
placement (-7.3 ps).

What it shows
-------------

Taking the credit check out of the loop does not shorten it, because the
hold-back of first beats is as deep as the credit check was, and the two
ran side by side before the registers ahead of the round robin. The loop's
length is set by the hold-back, the round robin over eight inputs and the
grant's fanout. Cutting it needs the hold-back registered as well, which
depends on the grants of all inputs in the cycle. That is left open. The
other paths at the scan stage stood within 5 to 20 ps of the period with
ideal clocks (the buffers' carrier codes and counts, the lane slices'
output registers, the latency monitor's samples). No change to the loop
alone therefore closes the top.

.. image:: trial16/fhr_top_placed.png
   :width: 320

Not run: the clock tree, global route, routing, sign-off's timing checks.
