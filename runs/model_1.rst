Protocol models
===============

``make model`` ran both Murphi models of the stripe protocol and of the write engine's pipeline, with
four checker threads, in 6 min 15 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - stripe: three writes, one read, a fabric reset, a failure and a grade change
     - no error
     - 13,713,481
     - 149 s
   * - stripe with two losses: two writes, two failures
     - no error
     - 5,474,571
     - 57 s
   * - write pipeline
     - no error
     - 3,358,071
     - 71 s
   * - ten runs with one rule of the earlier plan switched back
     - each stops at the property it is meant to show
     - 183 to 708,487
     - under 8 s each

The runs with the earlier rules reproduce cases S1, S2, S3 and S5 of the design review, and S4 as a
deadlock. The models also found five faults of the specification as it then stood: a hand-over that waited
only until earlier reads were queued, a read waiting for a credit that was overtaken by a later hand-over, a
change lost when an old value returned in the cycle of a fold, an entry that closed with a delta still in
flight, and two hand-overs loaded at once into one partition, which a commit released together. The
specification's Writes section now carries the rules that close them. The first size tried did not finish in
15 minutes and was cut down, and what the models leave out is listed with them.
