#!/usr/bin/env python3
import sys

ANCHOR = "  // DISTANCE AND LATENESS\n"

LATE_INDEX = """  logic [16:0]        sample_index_late;
  logic signed [18:0] distance_late;

  always_ff @(posedge clk) begin
    sample_index_late <= sample_index;
    distance_late <= 19'(packet_index) - 19'(sample_index_late);
  end

"""

# lag_all: the index of N reaches the distance a cycle late, so every test of d sees the old N.
# lag_wrap: only the tests of a wrapped d (distance_raw against a constant plus or less the symbol cycle)
# see the old N.
EDITS = {
    "lag_all": [
        ("distance_raw <= 19'(packet_index) - 19'(sample_index);",
         "distance_raw <= 19'(packet_index) - 19'(sample_index_late);"),
    ],
    "lag_wrap": [
        ("(distance_raw == -CYCLE) | (distance_raw == 19'sd0) | (distance_raw == CYCLE)",
         "(distance_late == -CYCLE) | (distance_raw == 19'sd0) | (distance_late == CYCLE)"),
        ("(distance_raw == 19'sd1 - CYCLE)", "(distance_late == 19'sd1 - CYCLE)"),
        ("(distance_raw == CYCLE + 19'sd1)", "(distance_late == CYCLE + 19'sd1)"),
        ("(distance_raw == 19'sd2 - CYCLE)", "(distance_late == 19'sd2 - CYCLE)"),
        ("(distance_raw == CYCLE + 19'sd2)", "(distance_late == CYCLE + 19'sd2)"),
        ("(distance_raw >= HALF - CYCLE) & (distance_raw < 19'sd0)",
         "(distance_late >= HALF - CYCLE) & (distance_late < 19'sd0)"),
        ("(distance_raw >= HALF + CYCLE)", "(distance_late >= HALF + CYCLE)"),
    ],
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"lag_copy: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    kind, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    text = replace_once(text, ANCHOR, LATE_INDEX + ANCHOR)
    for old, new in EDITS[kind]:
        text = replace_once(text, old, new)
    open(path, "w").write(text)
    print(f"lag_copy: {kind} takes the index of N a cycle late in {len(EDITS[kind])} places of {path}")


if __name__ == "__main__":
    main()
