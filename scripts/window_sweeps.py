#!/usr/bin/env python3
import argparse
import re
import sys

PROBE = """\
// Downlink classes as the classifier and the counters took them, beside the locked testbench.
module window_probe;

  int cycle = 0;
  int raw;

  always @(posedge sennar_fhp_tb.dut.core_clk) cycle++;

  // Sampled between edges, where every register of the cycle is settled.
  always @(negedge sennar_fhp_tb.dut.core_clk) begin
    if (sennar_fhp_tb.dut.u_downlink.strobe) begin
      $display("PROBE strobe %0d %0.3f", cycle, $realtime);
    end
    if (sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.start_delay[2]) begin
      raw = sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.distance_raw;
      $display("PROBE class %0d %0.3f stream=%0d distance=%0d valid=%0d lock=%0d late_one=%0d late_two=%0d class=%s",
               cycle, $realtime, sennar_fhp_tb.dut.u_downlink.u_parser.packet_stream,
               raw < 0 ? raw + 71680 : raw >= 71680 ? raw - 71680 : raw,
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.class_valid,
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.class_lock,
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.late_one,
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.late_two,
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.early_now ? "early" :
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.ontime_now ? "ontime" :
               sennar_fhp_tb.dut.u_downlink.u_parser.u_classify.late_now ? "late" : "none");
    end
    for (int s = 0; s < 4; s++) begin
      if (sennar_fhp_tb.dut.u_downlink.dl_early_inc[s]) $display("PROBE count %0d %0.3f stream=%0d class=early", cycle, $realtime, s);
      if (sennar_fhp_tb.dut.u_downlink.dl_ontime_inc[s]) $display("PROBE count %0d %0.3f stream=%0d class=ontime", cycle, $realtime, s);
      if (sennar_fhp_tb.dut.u_downlink.dl_late_inc[s]) $display("PROBE count %0d %0.3f stream=%0d class=late", cycle, $realtime, s);
    end
  end

  // PACKET RECORDS
  final begin
    string played;
    foreach (sennar_fhp_tb.dl_board.records[k]) begin
      played = "";
      foreach (sennar_fhp_tb.dl_board.records[k].written[j]) begin
        case (sennar_fhp_tb.dl_board.records[k].written[j])
          1: played = {played, "1"};
          0: played = {played, "0"};
          default: played = {played, "?"};
        endcase
      end
      $display("PROBE record %0d stream=%0d kind=%0d played=%s note=%s", k, sennar_fhp_tb.dl_board.records[k].stream,
               sennar_fhp_tb.dl_board.records[k].kind, (played == "") ? "-" : played,
               sennar_fhp_tb.dl_board.records[k].note);
    end
    $display("PROBE end %0d", sennar_fhp_tb.dl_board.records.size());
  end

endmodule
"""

# The class taken at the falling edge of cycle c uses the symbol and locks that the classifier sampled
# in cycle c - 2 (sample and distance registers).
SAMPLE_TO_CLASS = 2

SWEEPS = [
    {"test": "window", "name": "latest edge", "note": r"LEAD edge (-?\d+)", "order": "sent",
     "boundary": "time left to the next strobe equal to LEAD", "side": "counted", "sides": ("ontime", "late")},
    {"test": "lock", "name": "lock release", "note": r"release (\d+)", "order": "sent",
     "boundary": "lock of the parity released by the pass of N", "side": "counted", "sides": ("early", "ontime")},
    {"test": "lock", "name": "straddle", "note": r"straddle (\d+)", "order": "sent",
     "boundary": "lock of P set inside the packet", "side": "counted", "sides": ("ontime", "late")},
    {"test": "lock", "name": "same cycle", "note": r"same cycle (\d+(?:\.\d+)?)", "order": "offset",
     "boundary": "strobe of N+1 in the classifier's sample", "side": "sampled", "sides": ("N", "N+1")},
]

LINE = {
    "strobe": re.compile(r"^PROBE strobe (\d+) \S+$"),
    "class": re.compile(r"^PROBE class (\d+) \S+ stream=(\d) distance=(-?\d+) valid=([01]) lock=([01]) "
                        r"late_one=([01]) late_two=([01]) class=(early|ontime|late)$"),
    "count": re.compile(r"^PROBE count (\d+) \S+ stream=(\d) class=(early|ontime|late)$"),
    "record": re.compile(r"^PROBE record (\d+) stream=(-?\d+) kind=(\d+) played=([01?]+|-) note=(.*)$"),
    "end": re.compile(r"^PROBE end (\d+)$"),
}


class LogError(Exception):
    pass


def read_log(path):
    strobes, classes, counts, records = [], [], [], []
    end = None
    verdicts = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        if not line.startswith("PROBE "):
            continue
        kind = line.split()[1]
        match = LINE.get(kind) and LINE[kind].match(line)
        if not match:
            raise LogError(f"{path}:{number}: probe line not understood: {line}")
        if kind == "strobe":
            strobes.append(int(match[1]))
        elif kind == "class":
            classes.append({"cycle": int(match[1]), "stream": int(match[2]), "distance": int(match[3]),
                            "valid": match[4] == "1", "lock": match[5] == "1", "late_one": match[6] == "1",
                            "late_two": match[7] == "1", "class": match[8]})
        elif kind == "count":
            counts.append({"cycle": int(match[1]), "stream": int(match[2]), "class": match[3]})
        elif kind == "record":
            if int(match[1]) != len(records):
                raise LogError(f"{path}:{number}: record {match[1]} out of order")
            records.append({"stream": int(match[2]), "kind": int(match[3]), "played": match[4].strip("-"),
                            "note": match[5]})
        else:
            end = int(match[1])
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise LogError(f"{path}: the bench did not pass")
    if end is None:
        raise LogError(f"{path}: no end of the packet records (run cut short or no probe)")
    if not records or end != len(records):
        raise LogError(f"{path}: {len(records)} packet records, the probe counted {end}")
    return strobes, classes, counts, records


def reason(taken):
    if not taken["valid"]:
        return "time not valid"
    if taken["distance"] not in (1, 2):
        return f"d = {taken['distance']}"
    late = taken["late_one"] if taken["distance"] == 1 else taken["late_two"]
    if taken["distance"] == 2 and taken["lock"]:
        return "d = 2, lock"
    if late:
        return f"d = {taken['distance']}, within LEAD"
    if taken["lock"]:
        return "d = 1, lock"
    return f"d = {taken['distance']}"


def join_packets(path, strobes, classes, counts, records):
    # One classification per packet in the order sent, and one count per packet of each stream at its end.
    if len(classes) != len(records):
        raise LogError(f"{path}: {len(classes)} classifications for {len(records)} packets")
    by_stream = {}
    for count in counts:
        by_stream.setdefault(count["stream"], []).append(count)
    packets = []
    for index, (record, taken) in enumerate(zip(records, classes)):
        if record["stream"] != taken["stream"]:
            raise LogError(f"{path}: packet {index} is of stream {record['stream']}, classified as stream "
                           f"{taken['stream']}")
        queue = by_stream.get(record["stream"], [])
        if record["kind"] == 0:
            if not queue:
                raise LogError(f"{path}: packet {index} ({record['note']}) was never counted")
            counted = queue.pop(0)["class"]
        else:
            counted = None
        earlier = [s for s in strobes if s <= taken["cycle"] - SAMPLE_TO_CLASS]
        later = [s for s in strobes if s > taken["cycle"] - SAMPLE_TO_CLASS]
        sample = taken["cycle"] - SAMPLE_TO_CLASS
        position = sample - earlier[-1] if earlier else None
        ahead = later[0] - sample if later else None
        packets.append(dict(record, taken=taken, counted=counted, reason=reason(taken), position=position,
                            ahead=ahead))
    left = sum(len(queue) for queue in by_stream.values())
    if left:
        raise LogError(f"{path}: {left} counts left over after the last packet")
    return packets


def played_text(packet):
    played = packet["played"]
    if not played or "?" in played:
        return "unknown" if played else "-"
    return f"{played.count('1')} of {len(played)}"


def cycles(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


def describe(sweep, point):
    packet = point["packet"]
    text = f"{point['offset']:g}: {packet['counted']}"
    if packet["counted"] != packet["taken"]["class"]:
        text += f" (taken {packet['taken']['class']})"
    text += f", {packet['reason']}, played {played_text(packet)}"
    if sweep["side"] == "sampled":
        if point["side"] == "N":
            text += f", sampled {cycles(packet['ahead'])} before the strobe cycle"
        elif packet["position"] == 0:
            text += ", sampled in the strobe cycle"
        else:
            text += f", sampled {cycles(packet['position'])} after the strobe cycle"
    return text


def sweep_points(sweep, packets, path):
    points = []
    for packet in packets:
        match = re.fullmatch(sweep["note"], packet["note"])
        if not match:
            continue
        point = {"offset": float(match[1]), "packet": packet}
        if sweep["side"] == "counted":
            point["side"] = packet["counted"]
        else:
            # Before the strobe cycle the classifier holds N and sees N+3 three ahead; from it on it holds N+1.
            taken = packet["taken"]
            sampled_new = packet["position"] is not None and packet["position"] < (packet["ahead"] or 10 ** 9)
            side = {3: "N", 2: "N+1"}.get(taken["distance"])
            if side is None or (side == "N+1") != sampled_new:
                raise LogError(f"{path}: {packet['note']}: d = {taken['distance']} does not agree with the "
                               f"sample {packet['position']} cycles after a strobe cycle")
            point["side"] = side
        points.append(point)
    if sweep["order"] == "offset":
        points.sort(key=lambda point: point["offset"])
    return points


def judge(sweep, points):
    first_side, second_side = sweep["sides"]
    on_first = [p for p in points if p["side"] == first_side]
    on_second = [p for p in points if p["side"] == second_side]
    others = [p for p in points if p["side"] not in sweep["sides"]]
    row = {"sweep": sweep["name"], "test": sweep["test"], "boundary": sweep["boundary"], "points": len(points),
           "split": f"{len(on_first)} {first_side}, {len(on_second)} {second_side}"
                    + (f", {len(others)} other" if others else "")}
    problems = []
    if not points:
        problems.append("no points in the log")
    elif not on_first or not on_second:
        side = first_side if on_first else second_side
        problems.append(f"every point on one side ({side})")
    if on_first and on_second:
        first_index = points.index(on_second[0])
        before = [p for p in on_first if points.index(p) < first_index]
        row["last"] = describe(sweep, before[-1] if before else on_first[-1])
        row["first"] = describe(sweep, on_second[0])
        changes = sum(1 for a, b in zip(points, points[1:]) if a["side"] != b["side"])
        row["changes"] = changes
    if sweep["side"] == "sampled":
        row["in strobe cycle"] = sum(1 for p in points if p["side"] == "N+1" and p["packet"]["position"] == 0)
        if on_first and on_second and not row["in strobe cycle"]:
            problems.append("no header sampled in the strobe cycle itself")
    row["problems"] = problems
    return row


def straddle_note(points):
    # Where the lock met each packet: before PRB k, or after the last PRB (k = the packet's length).
    reached = set()
    length = 0
    for point in points:
        played = point["packet"]["played"]
        if not played or "?" in played:
            continue
        length = max(length, len(played))
        reached.add(played.find("0") if "0" in played else len(played))
    inside = [f"PRB {k}" for k in sorted(reached) if k < length]
    missed = [f"PRB {k}" for k in range(length) if k not in reached]
    return (f"straddle: lock met before {', '.join(inside) or 'no PRB'}"
            f"{', and after the last PRB' if length in reached else ''}"
            f"; never before {', '.join(missed) or 'no PRB'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("output")
    table = commands.add_parser("table")
    table.add_argument("--window", required=True, metavar="LOG")
    table.add_argument("--lock", required=True, metavar="LOG")
    table.add_argument("--points", metavar="FILE")
    args = parser.parse_args()

    if args.command == "probe":
        with open(args.output, "w") as output:
            output.write(PROBE)
        return 0

    rows = []
    details = []
    notes = []
    try:
        packets = {}
        for test, path in (("window", args.window), ("lock", args.lock)):
            packets[test] = join_packets(path, *read_log(path))
        for sweep in SWEEPS:
            path = args.window if sweep["test"] == "window" else args.lock
            points = sweep_points(sweep, packets[sweep["test"]], path)
            rows.append(judge(sweep, points))
            details += [f"{sweep['name']} {describe(sweep, point)}" for point in points]
            if sweep["name"] == "straddle":
                notes.append(straddle_note(points))
    except LogError as error:
        print(f"window sweeps: FAIL: {error}")
        return 1

    for row in rows:
        print(f"{row['sweep']} (test={row['test']}): {row['boundary']}; {row['points']} points, {row['split']}")
        if "last" in row:
            print(f"  last before: {row['last']}")
            print(f"  first after: {row['first']}")
            print(f"  side changes along the sweep: {row['changes']}")
        if "in strobe cycle" in row:
            print(f"  headers sampled in the strobe cycle: {row['in strobe cycle']}")
        for problem in row["problems"]:
            print(f"  FAIL: {row['sweep']}: {problem}")
    for note in notes:
        print(note)
    if args.points:
        with open(args.points, "w") as output:
            output.write("\n".join(details) + "\n")

    failed = [row["sweep"] for row in rows if row["problems"]]
    if failed:
        print(f"window sweeps: FAIL ({', '.join(failed)})")
        return 1
    print(f"window sweeps: pass, {len(rows)} sweeps cross their boundaries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
