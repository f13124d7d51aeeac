# Proof recipes for mutants of eco/hunt_mutants.toml that name proof = "induction"
#
# The miter of scripts/mutant_proof.py asserts every output of the patched copy (a) equal to the mutant's (b).
# A recipe strengthens the induction, and each of its claims is proved as well:
#   except      registers left out of the claim that every register of a equals the same register of b
#   invariants  SystemVerilog expressions over a.<signal> and b.<signal>, asserted in every step after reset
#   depth       steps of the base case and the induction, two steps a clock cycle

[proof.first_early_on_word_1023]
depth = 6
except = ["slip_word", "slip_repeat"]
invariants = [
    # The index recorded while a record is valid, and the one recorded in a sector that has seen its first
    # early sec_last, are the same in both: only the mutant's record of word 1,023 differs, and it comes with
    # the end of the record's validity and the end of the sector.
    "!a.slip_valid || (a.slip_word == b.slip_word)",
    "!(a.in_sector && a.bad_seen) || (a.slip_word == b.slip_word)",
    # The repeat flag is read only on word 1,023 of a sector that has seen an early sec_last
    "!(a.in_sector && a.bad_seen) || (a.slip_repeat == b.slip_repeat)",
]
