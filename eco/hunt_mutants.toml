# Mutants of the ECO 1 logic in the patched ingress, for the own check `make check-hunt-mutants`
#
# Each mutant replaces one text, which must occur exactly once in the patched file, and runs the twelve bench
# runs against the patched model's cases. A mutant is killed when a run fails. Every line of the ECO's RTL
# patch that holds logic has at least one mutant here: the head-word gate, the drop and pop terms, the first
# early sec_last, the recorded index and its comparison, the validity of the record, the hunt's entry and
# exits, and the resets of the three registers that decide a hunt. A reset mutant keeps a register that is
# set and clears one that is unknown, so that it models a reset that is missed while the register is on, not
# a register that is unknown from the start. A mutant that no run can kill may name a proof that it equals the
# patched design from reset, with the reason, and counts as equivalent only where that proof passes.

[[mutant]]
name = "head_word_ignores_hunt"
file = "rtl/cp_ingress.sv"
find = "& ~hunt & (in_sector"
replace = "& (in_sector"
breaks = "words in the hunt also enter the sector count and the pipeline"

[[mutant]]
name = "drop_out_of_hunt"
file = "rtl/cp_ingress.sv"
find = "(skid_count != 2'd0) & hunt & ~head.cfg"
replace = "(skid_count != 2'd0) & ~head.cfg"
breaks = "every data word is dropped, in step too"

[[mutant]]
name = "drop_takes_config"
file = "rtl/cp_ingress.sv"
find = "& hunt & ~head.cfg;"
replace = "& hunt;"
breaks = "a configuration word in the hunt is dropped and popped as well as applied"

[[mutant]]
name = "drop_from_empty_buffer"
file = "rtl/cp_ingress.sv"
find = "assign drop = (skid_count != 2'd0) & hunt"
replace = "assign drop = hunt"
breaks = "the hunt pops the skid buffer when it is empty"

[[mutant]]
name = "drop_waits_for_packer"
file = "rtl/cp_ingress.sv"
find = "& hunt & ~head.cfg;"
replace = "& hunt & ~head.cfg & ~pack_stall;"
breaks = "the hunt drops words only while the packer takes beats, so a stalled packer holds the source off"

[[mutant]]
name = "pop_without_drop"
file = "rtl/cp_ingress.sv"
find = "data_beat | config_take | drop;"
replace = "data_beat | config_take;"
breaks = "dropped words are never popped, so the hunt stops the port"

[[mutant]]
name = "first_early_on_word_1023"
file = "rtl/cp_ingress.sv"
find = "head.last & (word_index != 10'd1023) & ~(in_sector"
replace = "head.last & ~(in_sector"
breaks = "sec_last on word 1,023 of a sector counts as an early sec_last and records index 1,023"
proof = "induction"
why = """The recorded index is written at word 1,023 only in a sector that ends with sec_last high, which clears
its validity in the same cycle, and the next first early sec_last writes both designs' registers alike before
the index can be valid again."""

[[mutant]]
name = "first_early_every_time"
file = "rtl/cp_ingress.sv"
find = "(word_index != 10'd1023) & ~(in_sector & bad_seen);"
replace = "(word_index != 10'd1023);"
breaks = "every early sec_last of a sector records its index, not only the first"

[[mutant]]
name = "first_early_without_last"
file = "rtl/cp_ingress.sv"
find = "assign first_early = data_beat & head.last &"
replace = "assign first_early = data_beat &"
breaks = "every word of a sector records its index"

[[mutant]]
name = "first_early_while_stalled"
file = "rtl/cp_ingress.sv"
find = "assign first_early = data_beat & head.last"
replace = "assign first_early = head_word & head.last"
breaks = "an early sec_last held by a stalled packer is recorded in every cycle of the stall"

[[mutant]]
name = "index_off_by_one"
file = "rtl/cp_ingress.sv"
find = "slip_word   <= word_index;"
replace = "slip_word   <= word_index + 10'd1;"
breaks = "the recorded index is one word late, so no repeat is ever seen"

[[mutant]]
name = "repeat_without_record"
file = "rtl/cp_ingress.sv"
find = "slip_repeat <= slip_valid & (slip_word == word_index);"
replace = "slip_repeat <= (slip_word == word_index);"
breaks = "an index recorded before a good sector, or the index after reset, still counts as a repeat"

[[mutant]]
name = "repeat_at_any_index"
file = "rtl/cp_ingress.sv"
find = "slip_repeat <= slip_valid & (slip_word == word_index);"
replace = "slip_repeat <= slip_valid;"
breaks = "two bad sectors in a row start a hunt whatever their indexes"

[[mutant]]
name = "repeat_at_other_index"
file = "rtl/cp_ingress.sv"
find = "(slip_word == word_index);"
replace = "(slip_word != word_index);"
breaks = "the repeat test is inverted"

[[mutant]]
name = "record_ignores_word_1023"
file = "rtl/cp_ingress.sv"
find = "slip_valid <= bad_seen & ~head.last;"
replace = "slip_valid <= bad_seen;"
breaks = "a sector with an early sec_last and sec_last on word 1,023 keeps its index (review row E7)"

[[mutant]]
name = "record_without_early_last"
file = "rtl/cp_ingress.sv"
find = "slip_valid <= bad_seen & ~head.last;"
replace = "slip_valid <= ~head.last;"
breaks = "a sector without any sec_last keeps the index of an older sector"

[[mutant]]
name = "record_on_every_word"
file = "rtl/cp_ingress.sv"
find = "end else if (last_word) begin"
replace = "end else if (data_beat) begin"
breaks = "the record's validity follows every word, not the sector's last"

[[mutant]]
name = "hunt_kept_over_config"
file = "rtl/cp_ingress.sv"
find = "last_word | config_take | (drop & head.last)"
replace = "last_word | (drop & head.last)"
breaks = "a configuration word in the hunt is applied but does not end the hunt (review row E2)"

[[mutant]]
name = "hunt_kept_over_last"
file = "rtl/cp_ingress.sv"
find = "last_word | config_take | (drop & head.last)"
replace = "last_word | config_take"
breaks = "a dropped sec_last does not end the hunt"

[[mutant]]
name = "hunt_ends_on_any_drop"
file = "rtl/cp_ingress.sv"
find = "config_take | (drop & head.last)) begin"
replace = "config_take | drop) begin"
breaks = "the hunt ends after its first dropped word"

[[mutant]]
name = "hunt_without_repeat"
file = "rtl/cp_ingress.sv"
find = "& ~head.last & slip_repeat;"
replace = "& ~head.last;"
breaks = "every sector without sec_last on word 1,023 after an early sec_last starts a hunt (review row E1)"

[[mutant]]
name = "hunt_ignores_word_1023"
file = "rtl/cp_ingress.sv"
find = "hunt <= last_word & bad_seen & ~head.last & slip_repeat;"
replace = "hunt <= last_word & bad_seen & slip_repeat;"
breaks = "a repeat starts a hunt even where the sector ends with sec_last on word 1,023"

[[mutant]]
name = "hunt_without_early_last"
file = "rtl/cp_ingress.sv"
find = "hunt <= last_word & bad_seen & ~head.last & slip_repeat;"
replace = "hunt <= last_word & ~head.last & slip_repeat;"
breaks = "a sector without any sec_last starts a hunt on an older sector's repeat"

[[mutant]]
name = "reset_keeps_record"
file = "rtl/cp_ingress.sv"
find = "slip_valid <= 1'b0;"
replace = "slip_valid <= (slip_valid === 1'b1);"
breaks = "a reset leaves the recorded index valid (review row E5)"

[[mutant]]
name = "reset_keeps_repeat"
file = "rtl/cp_ingress.sv"
find = "slip_repeat <= 1'b0;"
replace = "slip_repeat <= (slip_repeat === 1'b1);"
breaks = "a reset leaves a repeat seen before it (review row E5)"
proof = "reset"
why = """slip_repeat is read only at word 1,023 of a sector with an early sec_last, and that sector's first early
sec_last has written it after any reset."""

[[mutant]]
name = "reset_keeps_hunt"
file = "rtl/cp_ingress.sv"
find = "hunt <= 1'b0;"
replace = "hunt <= (hunt === 1'b1);"
breaks = "a reset leaves the hunt on (review row E5)"
