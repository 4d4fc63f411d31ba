===============
Protocol models
===============

The refill protocol and the fetch pipeline that reads its tag and valid state were
model-checked in Murphi before the refill RTL was written. The pipeline model was later
extended with the way memo of the low-power stepping. The models, their sizes and what
they leave out are described in *Murphi models*, beside them in ``models/``, and ``make
model`` runs them. This page keeps what they found and the rules that the RTL and the
bench follow because of them.

Rules fixed by the models
=========================

Refill and array writes
-----------------------

* A miss starts a refill only when the refill is idle, with no array write of the
  previous line left and no parity refetch waiting. Otherwise the group is read again.
  One burst is outstanding at any time.
* The victim is an invalid unlocked way if there is one. A locked way is never a
  victim, even when it is invalid, so a set with every way locked is always served from
  the fill buffer.
* The victim keeps its old line until the first array write of the fill, which writes
  the tag and clears the valid bit. A hit on the old line in between is legal.
* Array writes use the SRAM port only in a cycle without a fetch read. A write that had
  to wait holds off the next sequential read, but never a redirect or a replay.
* The valid bit is set with the array write of the last group, not at ``rlast``. That
  write comes one or more cycles after ``rlast``.
* The fill buffer keeps forwarding its line after the burst, and stage S prefers it to
  the ways. Forwarding stops when the next fill starts, on an INVALIDATE, and on a
  redirect once the line has faulted. In the last case the buffer stays allocated until
  the burst has drained.

INVALIDATE
----------

* An INVALIDATE at the same edge as the last array write wins, so the line is not set
  valid.
* It stops the array writes of an open or finishing fill, drops a waiting parity
  refetch and stops forwarding. A fill whose AR has not been accepted yet is cancelled
  too. AR stays up and the burst drains.
* Groups read before the INVALIDATE may still be delivered, because the core discards
  them with the redirect that follows its fence. They never complete a BTIC allocation,
  and every pending allocation is cancelled.

Parity, faults and the BTIC
---------------------------

* On a parity error the line is invalidated at once and the refetch waits in a
  one-entry register while another burst is open, so a redirect cannot lose it. A
  further parity error while one waits only replays its group.
* A parity error can hit the old line of a way that the fill has already started to
  overwrite. Only the valid bit is cleared then. The waiting refetch later takes the way
  back from the new line, which costs time but never returns wrong data.
* An error response marks the whole line faulted at once, groups not yet arrived
  included. Groups delivered before the failed beat stand. Nothing is written from the
  failed beat on, and a victim not yet written keeps its line.
* After a faulted group the fetch stops until the core redirects, so the core must
  redirect (its trap entry does) or the fetch waits for good.
* A pending BTIC allocation is cancelled by a faulted group, by an INVALIDATE and by a
  later redirect, because it must capture the first group of the redirect that started
  it.
* A redirect in the same cycle as a miss or a parity error in stage S discards that
  group, and no fill or refetch starts from it.

Way memo
--------

The pipeline model checks the memo of the low-power stepping against the compare it
replaces. On every memo read, the stage-A hit of each way must equal the hit that the
tag compare would give on the same valid bits and tags, with CACHE_EN high or low
(*Design review*, SRAM read power, P1 and P2). Three broken memos are kept in the model,
and ``make model-bad`` checks that each one breaks this invariant.

* A memo read's stage-A hit is the memo way ANDed with that way's valid bit and
  CACHE_EN. Without the valid bit, an INVALIDATE that lands in the F cycle of a memo
  read leaves a hit on a line that is gone.
* Every array write clears the memo. Without that clear, a hit on the old line of the
  victim way can set the memo at the edge of the fill's first write. If the throttle
  then holds the fetch until the last write, the next memo read takes the way that
  now holds the new line.
* The memo's line is compared with the next address on every use. Without the
  compare, the hit of the last group of a line, in the cycle that group 0 of the next
  line issues, opens its way for group 1 of the next line.
* A clear wins over a set in the same cycle. The model passes without this rule too,
  because a memo set at such an edge either still holds the right way or points at a
  way whose valid bit the same edge clears, and a fill's next write clears it before
  that way is valid again. The rule is kept, so that the memo does not rest on those
  two alone.

Counterexamples
===============

Each counterexample that the models produced against a draft of these rules is listed
with the bench run that must repeat it. A redirect "to the last group" means a redirect
whose target is the last group of the line to arrive in wrap order.

=== ============================================= =========================================== ====================
#   counterexample                                rule that removed it                        bench run
=== ============================================= =========================================== ====================
M1  Valid was set at ``rlast``. A redirect to the Valid is set with the last array write.     ``test=invalidate``
    last group read the old word at that edge                                                 with INVALIDATE in
    and hit in stage A. An INVALIDATE in that                                                 each cycle from the
    cycle removed the fill buffer bypass, so S                                                first beat to two
    delivered a word the fill had not written.                                                cycles after the
                                                                                              last array write
M2  An INVALIDATE in the ``rlast`` cycle cleared  INVALIDATE stops every array write that is  ``test=invalidate``
    the fill buffer, and the array write of the   still waiting.
    last group read it in the next cycle.
M3  A redirect away from a faulted line released  The redirect only stops forwarding. The     ``test=axi_error``
    the fill buffer while beats were still        buffer is released when the burst ends.     with an error on the
    arriving.                                                                                 first beat and a
                                                                                              redirect during the
                                                                                              rest of the burst
M4  A parity error on the old line of the victim  Only the valid bit is cleared when the      ``test=parity`` with
    way, after the fill's first write, cleared    failing way is the fill way.                an error on a line
    the tag that the fill had just written.                                                   that the next miss
                                                                                              evicts
M5  With the core silent after a faulted          The core redirects after a fault. The       ``test=axi_error``
    instruction, fetch stopped for good (the      bench's core model does so and checks that
    refill model's deadlock check).               fetching resumes.
=== ============================================= =========================================== ====================

The remaining checks found nothing on the final rules. They are repeated by these runs:
INVALIDATE during a fill (design review R9) and during a pending allocation (S2) by
``test=invalidate`` and ``test=btic``, a faulted group during an allocation (S3) by
``test=btic`` and ``test=axi_error``, a parity refetch into a locked way and a set with
every way locked (R10) by ``test=parity``, and beats in every wrap order with redirects
in every cycle by ``test=random``.
