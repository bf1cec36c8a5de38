#!/usr/bin/env python3
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "output2"

# name, file, text, replacement: each is a fault that the bench must report
FAULTS = [
    ("no coefficient landing copy", "rfe_feq.sv",
     "assign coef_word = land ? coef_capture : coef_landed;",
     "assign coef_word = coef_capture;"),
    ("split tie rounds up", "rfe_split.sv",
     "up = folded[1] & (folded[0] | !folded[19]);",
     "up = folded[1];"),
    ("bank released two slots early", "rfe_split.sv",
     "op_bank_release <= !hold & read_line[4].read_a & read_line[4].last;",
     "op_bank_release <= !hold & read_line[2].read_a & read_line[2].last;"),
    ("no spare entry", "rfe_tone_out.sv",
     "spare_valid <= spare_valid ? (!transfer | beat_valid) : spare_load;",
     "spare_valid <= 1'b0;"),
    ("update tie rounds up", "rfe_feq.sv",
     "+ {23'd0, scaled[1] & !scaled[0]};",
     "+ {23'd0, scaled[1]};"),
    ("no in-flight check", "rfe_feq.sv",
     "query_busy = query_busy | (flight_valid[i] & (flight_address[i] == query_addr));",
     "query_busy = 1'b0;"),
    ("clock gate ignores the hold", "rfe_feq.sv",
     ".gated_clk   (error_clock)",
     ".gated_clk   (error_clock_unused)"),
    ("word 0 partner lane 7 - j", "rfe_split.sv",
     "assign partner_odd = select_word0 ? {1'b1, ~select.beat[0], 1'b1} : {~select.beat, 1'b0};",
     "assign partner_odd = {~select.beat, 1'b0};"),
    ("negated error clamped at -32768", "rfe_feq.sv",
     "return 17'h18001;",
     "return 17'h18000;"),
    ("coefficient pair taken a slot early", "rfe_split.sv",
     "assign sp_coef_pair_take = read_line[10].read_a;",
     "assign sp_coef_pair_take = read_line[9].read_a;"),
    ("alignment tie rounds up", "rfe_feq.sv",
     "return {first[15], first[15:1]} + {15'd0, first[0] & !first[16]};",
     "return {first[15], first[15:1]} + {15'd0, first[0]};"),
    ("merged B lanes not swapped by word", "rfe_feq.sv",
     "merge_b[0] <= partner_swap ? new_lanes[127:96] : new_lanes[63:32];",
     "merge_b[0] <= new_lanes[63:32];"),
    ("single word written from A only", "rfe_feq.sv",
     "next_pick_high[i] = next_pick_low[i] & !single_a;",
     "next_pick_high[i] = next_pick_low[i];"),
]

EXTRA = {
    "clock gate ignores the hold": ("logic error_clock;",
                                    "logic error_clock;\n  logic error_clock_unused;\n"
                                    "  assign error_clock = clk;"),
}


def main():
    caught = 0
    missed = 0
    for name, file, text, replacement in FAULTS:
        folder = BUILD / ("probe_" + name.replace(" ", "_"))
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder)
        source = (folder / file).read_text()
        if text not in source:
            print(f"probe '{name}': text not found, the probe is stale")
            missed += 1
            continue
        source = source.replace(text, replacement)
        if name in EXTRA:
            old, new = EXTRA[name]
            source = source.replace(old, new)
        (folder / file).write_text(source)
        result = subprocess.run([sys.executable, str(HERE / "run.py"), "--rtl", str(folder),
                                 "--seeds", "1"], capture_output=True, text=True)
        misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
        if result.returncode != 0:
            caught += 1
            print(f"probe '{name}': caught ({len(misses)} misses"
                  + (f", first: {misses[0][:110]}" if misses else ", build or run failed")
                  + ")")
        else:
            missed += 1
            print(f"probe '{name}': NOT caught")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
