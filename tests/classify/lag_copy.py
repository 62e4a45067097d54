#!/usr/bin/env python3
import sys

EDITS = {
    "lag_all": ["now_index", "now_up", "now_down"],
    "lag_wrap": ["now_up", "now_down"],
}

DISTANCE = {
    "now_index": ("distance_raw <= 19'(packet_index) - 19'(now_index);",
                  "distance_raw <= 19'(packet_index) - 19'(now_index_late);"),
    "now_up": ("distance_up <= 19'(packet_index) - now_up;", "distance_up <= 19'(packet_index) - now_up_late;"),
    "now_down": ("distance_down <= 19'(packet_index) - now_down;",
                 "distance_down <= 19'(packet_index) - now_down_late;"),
}

WIDTH = {"now_index": "logic [16:0]", "now_up": "logic signed [18:0]", "now_down": "logic signed [18:0]"}


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"lag_copy: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    kind, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    names = EDITS[kind]
    anchor = "  // DISTANCE\n"
    late = "".join(f"  {WIDTH[n]} {n}_late;\n" for n in names)
    late += "\n  always_ff @(posedge clk) begin\n"
    late += "".join(f"    {n}_late <= {n};\n" for n in names)
    late += "  end\n\n"
    text = replace_once(text, anchor, late + anchor)
    for name in names:
        text = replace_once(text, *DISTANCE[name])
    open(path, "w").write(text)
    print(f"lag_copy: {kind} takes {', '.join(names)} a cycle late in {path}")


if __name__ == "__main__":
    main()
