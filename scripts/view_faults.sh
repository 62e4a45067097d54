#!/bin/bash
# Write a damaged copy of a hand-off view: view_faults.sh CASE SOURCE TARGET (TARGET may be SOURCE).
set -euo pipefail
case_name=$1
source_file=$2
target_file=$3
scratch=$(mktemp "$target_file.XXXXXX")

case $case_name in
    pin_moved)
        # The first pin shape one M4 track up.
        perl -0pe 's/(PIN \S+.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/$1 . "$2 " . ($3 + 0.048) . " $4 " . ($5 + 0.048)/se' \
            "$source_file" > "$scratch" ;;
    supply_m8)
        sed -e '/^  PIN VDD/,/^  END VSS/s/LAYER M9 ;/LAYER M8 ;/' "$source_file" > "$scratch" ;;
    no_m7)
        awk '/^    LAYER/ {skip = ($2 == "M7")} !skip' "$source_file" > "$scratch" ;;
    arc_raised)
        # The rising setup table of rx_frm0 against its clock, 3 ps higher everywhere.
        perl -0pe 's/(pin\("rx_frm0"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{.*?values\()(.*?)(\);)/my ($head, $table, $tail) = ($1, $2, $3); $table =~ s{-?\d+(?:\.\d+)?}{$& + 3}ge; $head . $table . $tail/se' \
            "$source_file" > "$scratch" ;;
    through_raised)
        # The early combinational arc from core_rst_n to ul_axis_tvalid, falling output, 3 ps later everywhere.
        perl -0pe 's/(pin\("ul_axis_tvalid"\).*?related_pin : "core_rst_n";\s*timing_sense : \w+;\s*timing_type : combinational;\s*sdf_cond : "[^"]*";.*?cell_fall\(\w+\) \{\s*index_1\([^)]*\);\s*index_2\([^)]*\);\s*values\()(.*?)(\);)/my ($head, $table, $tail) = ($1, $2, $3); $table =~ s{-?\d+(?:\.\d+)?}{$& + 3}ge; $head . $table . $tail/se' \
            "$source_file" > "$scratch" ;;
    tree_raised)
        # The latest clock tree path of core_clk, rising, 3 ps longer.
        perl -0pe 's/(pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\()(.*?)(\);)/my ($head, $table, $tail) = ($1, $2, $3); $table =~ s{-?\d+(?:\.\d+)?}{$& + 3}ge; $head . $table . $tail/se' \
            "$source_file" > "$scratch" ;;
    index_shifted)
        # The slew index of the rising setup table of dl_axis_tdata[0] one point along, values kept.
        perl -0pe 's/(pin\("dl_axis_tdata\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*index_1\([^)]*\);\s*index_2\(")([^"]*)/my ($head, $index) = ($1, $2); my @points = split(m{,}, $index); my @shifted = map { $_ < $#points ? $points[$_ + 1] : $points[$_] * 2 } 0 .. $#points; $head . join(",", @shifted)/se' \
            "$source_file" > "$scratch" ;;
    *)
        rm -f "$scratch"
        echo "view_faults.sh: no case $case_name" >&2
        exit 2 ;;
esac

if cmp -s "$source_file" "$scratch"; then
    rm -f "$scratch"
    echo "view_faults.sh: $case_name left $source_file unchanged" >&2
    exit 2
fi
mv "$scratch" "$target_file"
