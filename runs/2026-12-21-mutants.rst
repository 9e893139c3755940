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
