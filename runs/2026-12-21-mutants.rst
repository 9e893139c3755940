Mutants
=======

Run 5 drew the sign-off command's mutants on the RTL of d80cb81 with the first
vectors. It failed its bar::

    FAIL  mutants      1 of 2 items passed, 768 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors over all modules were a carry-save bit of the Hadamard
magnitude tree, bit 5 of ``beat_mode - 10`` in the predictor's filter decision,
the ``any_enable`` guard of merge-up in the offset decision, bit 0 of a Cb
left sample in the DC value, and the offset pass's row-buffer write enable of
bank 5. In control logic: the prefetch B enable of bank 7, the entropy
stream's done flag, a mode-slot compare, a lost reset in the offset decision,
and a Hadamard row kind.

Two of them showed a gap in the vectors: no case read back in a second CTU
row what the first row wrote into banks 5 and above. We changed the vectors
(the RTL stayed as it was):

* banks13 and banks14 run on to CTU (7, 1);
* edges adds a CTU under the largest MODE_COST with horizontal-up 8x8 units
  and DC 16x16 units, so that mode 5 and the chroma DC are always used;
* config ends with a two-row picture whose second CTU has both SAO enables off
  below a CTU with offsets.

Run 7, on the new vectors::

    PASS  mutants      2 of 2 items passed, 714 s

The bank 5 and bank 7 mutants are caught now. The filter-distance, merge-up
guard and DC-bit mutants still survive, and so do the five control
survivors. We list them as known weaknesses of the bench: the merge-up guard
changes an output only where a merge-up of all-off parameters would be
strictly cheaper than new all-off parameters, and the DC bit only where the
sum crosses a rounding step.

Survivors of the freeze RTL
---------------------------

The whole sign-off run on the freeze layout (run 15) passed the mutant bar
but left seven survivors: a carry-save bit of the Hadamard tree (14), bit 5
of ``beat_mode - 10`` again (28), a count bit of the class 2 category 4
accumulator (29), the entropy stream's done flag (91), the mode-slot compare
(103), the reset of the offset decision's window flag (104) and the port B
read enable of source bank 6 (107). We added checks for four of them and
left the RTL as it was:

* config gets a picture of two CTUs. In the first, every unit border holds
  512 over noise, so every candidate predicts 512, the candidates tie on
  SATD and only the mode cost decides (14). In the second, a 512 grid around
  a 135 degree texture makes edge class 2 win with a category 4 offset of -3
  over about 130 samples, so a wrong count changes the offset (29). Before
  this no case chose class 2.
* rows holds the last deblocking beats of CTU 1 until all its entropy words
  are taken, so the entropy pass ends first, and fails if that never happens
  (91).
* Every run checks that mode_ready is high in the cycle after a CTU's 16th
  mode word unless four CTUs may still hold a slot, and fails if the check
  never fired (103).

Each new check was seen to fail on a copy of the RTL with its mutation made
by hand, and all twelve runs pass on the RTL. Run 18,
``signoff run --only bench,coverage,mutants -j 4`` on the new bench::

    PASS  bench      16 items, bench_ctu_cycles 2646, 19.6 s of simulation
    PASS  coverage   lines 99.668 % (2701 of 2710), branches 98.472 % (902 of 916)
    PASS  mutants    all 96.667 % (29 of 30 caught), control 90 % (18 of 20 caught)

The three that survive are equivalent by the RTL's own reasoning:

* 28. Every mode loaded into ``beat_mode`` comes from the mode mapper's
  candidate lists, whose entries are at most 34, and the subtraction is
  selected only for ``beat_mode`` above 10, which gives 1 to 24. Bit 5 is 1
  only for 42 and above.
* 104. With the reset condition gone, ``window_valid`` takes ``pair_valid``
  during reset, and ``pair_valid`` is itself reset, so only the first reset
  cycle differs. The band bests it may load are reloaded at window position 0
  of the next band search before they are read. After a one-cycle reset a
  stray decision can come out, but the output stage ignores it in its idle
  state, and its parameter RAM write lands in a column that row 0 of the new
  picture writes again before row 1 reads it.
* 107. The extra reads of bank 6 happen only on cycles when port B is idle or
  reads the other half. A port takes a half's bank outputs only in the cycle
  after its own read of that half, and then bank 6 holds that port's own read
  or is the bank that the tile does not use.

The 104 argument covers a reset of one cycle because the specification sets
no minimum length for rst_n. None of the three was proved by a tool.
