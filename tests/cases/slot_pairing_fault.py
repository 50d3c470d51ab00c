"""Deliberate test bugs in release 1.2.1's built RTL copy, one a call, each of which the bench must catch."""
import sys

FAULTS = {
    # the rule taken out, as in release 1.2
    "removed": [
        ("(transmit_tone != LAST_TONE || transmit_overrun)", "transmit_tone != LAST_TONE"),
        ("slot_valid[slot_first] && !pair_lag;", "slot_valid[slot_first];"),
        ("&& !clear_running\n                        && !pair_overrun;", "&& !clear_running;"),
    ],
    # a transmit symbol counted as started at its tone transfer, one slot early
    "early_start": [
        ("assign transmit_start = tone_pending && transmit_tone == '0;",
         "assign transmit_start = tone_transfer && transmit_tone == '0;"),
    ],
    # the count saturates at its ends without holding there
    "no_hold": [
        ("else if (!lead_held && transmit_start)", "else if (transmit_start && lead != 4'd15)"),
        ("else if (!lead_held && receive_end)", "else if (receive_end && lead != 4'd0)"),
    ],
    # the count held at -3, which legal traffic at SYM_DELAY 3 reaches
    "low_end": [
        ("assign lead_held = lead == 4'd0 || lead == 4'd15;", "assign lead_held = lead == 4'd1 || lead == 4'd15;"),
    ],
    # every bin judged with SYM_DELAY as written, not the value its symbol took
    "live_delay": [
        ("assign pair_delay = receive_symbol - issue_slot;", "assign pair_delay = symbol_delay;"),
    ],
}

name = sys.argv[1]
path = sys.argv[2] if len(sys.argv) > 2 else "build/v1.2.1/src/rtl/ec_bb.sv"
text = open(path).read()
for old, new in FAULTS[name]:
    if text.count(old) != 1:
        sys.exit(f"{path}: expected one '{old}'")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"deliberate test bug {name} planted in {path}")
