#!/usr/bin/env python3
# Idle power check

import concurrent.futures
import hashlib
import os
import re
import shutil
import sys

# Share the scan check's netlist and cell model steps, and leave no byte
# code in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import (ROOT, PLATFORM, CheckError, cell_models, libraries,  # noqa: E402
                              parse_netlist, pin_mismatches, run, verilator_command, write_netlist)

LIMIT_PCT = 15.0
PERIOD_NS = 1.176
SLICE = "tmr_slice"
TOP = "wabash_tmr"
TOP_MODULE = "activity_top"
BENCH = "activity_top/bench"


def say(text):
    print(f"check_idle_power: {text}", flush=True)


# Runs the bench inside a top of its own, which starts the activity dump of
# the design at a given time and ends the run at another. The bench itself
# writes no files.
ACTIVITY_MODULE = """`timescale 1ns/1ps

module activity_top;
  wabash_tmr_tb bench ();
  string file_name;
  real from_ns;
  real to_ns;
  initial begin
    if ($value$plusargs("activity_file=%s", file_name)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns)) from_ns = 0.0;
      if (!$value$plusargs("activity_to_ns=%f", to_ns)) to_ns = from_ns;
      #(from_ns);
      $display("ACTIVITY start %0.3f", $realtime);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY end %0.3f", $realtime);
      $finish;
    end
  end
endmodule
"""


# Standard-cell power of one level at the typical corner, for each scope of
# the activity files: the Sequential, Combinational and Clock groups
POWER_TCL = r"""
read_db $::env(POWER_ODB)
set lib_dir $::env(POWER_PLATFORM)/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
foreach view $::env(POWER_VIEWS) {
  read_liberty $view
}
create_clock -name clk -period [expr {$::env(POWER_PERIOD_NS) * 1000.0}] [get_ports clk]
source $::env(POWER_PLATFORM)/setRC.tcl

# Extract routed wires, or estimate them from placement before routing
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_PLATFORM)/rcx_patterns.rules
  puts "PARASITICS extracted"
} else {
  estimate_parasitics -placement
  puts "PARASITICS estimated"
}

# Name the buffers between the clock port and the first gates or registers,
# and count the gates and registers on that free-running part of the tree
set nets [list [[$block findBTerm clk] getNet]]
set free_sinks {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      puts "UNGATED [$inst getName]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      set kind [expr {[regexp {^ICG} $master] ? "gates" : [[$inst getMaster] isBlock] ? "blocks" : "registers"}]
      set path [split [string map {\\ {}} [$inst getName]] /]
      set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "level_top"}]
      dict incr free_sinks [list $kind $unit]
    }
  }
}
dict for {key count} $free_sinks {
  puts "FREE_CLOCK [lindex $key 0] $count [lindex $key 1]"
}

# Name the macros, which the unit totals leave out
set cells [get_cells *]
foreach cell $cells {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    puts "MACRO [get_full_name $cell]"
  }
}

# Count the registers that the clock port drives with no buffer between
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getName] in {CLK clk}} {
    incr direct
  }
}
puts "CLOCK_SINKS_ON_PORT $direct"

# Without a tree, one net would drive every clock pin with a slew far off
# the cells' tables. The clock then stays ideal, with the sign-off limit of
# 60 ps on clock slew at every clock pin.
if {$direct} {
  set_clock_transition 60 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

foreach {label file scope} $::env(POWER_RUNS) {
  read_saif -scope $scope $file
  puts "RUN $label $scope"
  report_activity_annotation
  report_power -digits 6
  puts "INSTANCES $label"
  report_power -instances $cells -digits 6
  puts "END_INSTANCES"
}
"""


def rewrite_saif(raw, fixed, duration):
    # Keep the bench's tree alone. Instance names with a divider or brackets
    # are quoted, so that the reader takes them whole, and nets named with a
    # divider (wires of a flat netlist, which are no pins) are dropped.
    # Verilator counts DURATION from time zero, so it is set to the window.
    depth = 0
    skip_below = None
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            stripped = line.lstrip()
            opened = stripped.count("(") - stripped.count("\\(")
            closed = stripped.count(")") - stripped.count("\\)")
            before = depth
            depth += opened - closed
            if skip_below is not None:
                if depth <= skip_below:
                    skip_below = None
                continue
            if stripped.startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            elif stripped.startswith("(INSTANCE "):
                name = stripped[len("(INSTANCE "):].strip()
                if before == 1 and name != TOP_MODULE:
                    skip_below = before
                    continue
                if "/" in name or "[" in name:
                    quoted = name.replace("[", "\\[").replace("]", "\\]").replace("\\", "\\\\")
                    line = line[:len(line) - len(stripped)] + f'(INSTANCE "{quoted}" cell\n'
            elif stripped.startswith("(") and not stripped.startswith("(NET") and "/" in stripped.split(" ", 1)[0]:
                continue
            target.write(line)


# RTL files of a module and of every module below it, short of the given ones
def rtl_files(root, stop):
    files = []
    pending = [root]
    while pending:
        module = pending.pop()
        path = os.path.join("rtl", f"{module}.v")
        if module in stop or path in files or not os.path.isfile(os.path.join(ROOT, path)):
            continue
        files.append(path)
        with open(os.path.join(ROOT, path)) as handle:
            pending += re.findall(r"^\s*([a-z_0-9]+)\s+(?:#|[a-z_0-9]+\s*\()", handle.read(), re.M)
    return files


# Two builds of the bench: the slices' netlist under the top's RTL, for the
# slices' activity, and the top's netlist around the slices' RTL, for the
# top's. Verilator took over 20 minutes on the top's netlist with eight
# slice netlists inside, and traces nothing inside a hierarchical block.
# The two builds are independent, so each level is built and run in a
# thread of its own (release run 7 built them one after the other, in 40
# and 26 minutes, and the check ended the chain of make signoff).
def prepare_bench(directory, threads, slice_odb, top_odb):
    models = cell_models(directory, os.path.join(directory, "cells.log"), start_low=True)
    netlists = {}
    for level, odb in ((SLICE, slice_odb), (TOP, top_odb)):
        netlists[level] = os.path.join(directory, f"{level}.v")
        say(f"writing the {level} netlist from {odb}")
        write_netlist(odb, netlists[level], os.path.join(directory, f"{level}_netlist.log"), threads=threads)
    modules = {}
    for netlist in netlists.values():
        modules.update(parse_netlist(netlist))
    for fault in pin_mismatches(modules[TOP], modules[SLICE]):
        raise CheckError(f"{fault}: {top_odb} and {slice_odb} are from different RTL")
    activity = os.path.join(directory, "activity_top.sv")
    with open(os.path.join(ROOT, activity), "w") as handle:
        handle.write(ACTIVITY_MODULE)
    keep = os.path.join(directory, "keep_slice.vlt")
    with open(os.path.join(ROOT, keep), "w") as handle:
        handle.write(f'`verilator_config\nno_inline -module "{SLICE}"\n')
    sources = {SLICE: [keep] + rtl_files(TOP, {SLICE}) + [netlists[SLICE]],
               TOP: [netlists[TOP]] + rtl_files(SLICE, set())}
    commands = {}
    for level in (SLICE, TOP):
        # Half the threads for each of the two builds, which run side by
        # side. Gate optimization is off because Verilator 5.046 stops with an
        # internal error in V3Localize on this bench once tracing is on
        build = os.path.join(directory, level)
        os.makedirs(os.path.join(ROOT, build), exist_ok=True)
        command = verilator_command(build, max(1, threads // 2), False) + [
            "--trace-saif", "-fno-gate", "--top-module", TOP_MODULE, "-o", f"V{TOP_MODULE}"]
        commands[level] = command + ["tb/tmr_ref_model.sv", "tb/wabash_tmr_tb.sv", activity] + \
            sources[level] + libraries(models)
    return commands


def build_level(build, level, command):
    # Build again only when a source or the command has changed, since a
    # build takes up to 40 minutes
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command:
        if os.path.isfile(os.path.join(ROOT, path)):
            with open(os.path.join(ROOT, path), "rb") as handle:
                digest.update(handle.read())
    stamp = os.path.join(ROOT, build, "sources.sha")
    binary = os.path.join(ROOT, build, "obj", f"V{TOP_MODULE}")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"the bench on the {level} netlist is built from these sources already")
        return
    say(f"building the bench on the {level} netlist in Verilator, with SAIF tracing")
    run(command, os.path.join(build, "verilator.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())


# Build the bench on one level's netlist and run it
def level_activity(directory, level, command):
    build = os.path.join(directory, level)
    build_level(build, level, command)
    return simulate(build)


def all_activity(directory, threads, slice_odb, top_odb):
    commands = prepare_bench(directory, threads, slice_odb, top_odb)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {level: pool.submit(level_activity, directory, level, commands[level]) for level in (SLICE, TOP)}
        # result() raises a level's CheckError here; wait for both first, so
        # that no build is left running behind a failure
        concurrent.futures.wait(futures.values())
        return {level: future.result() for level, future in futures.items()}


def bench_run(build, test, extra, log):
    say(f"running +test={test} on the {os.path.basename(build)} netlist {' '.join(extra)}")
    run([os.path.join(build, "obj", f"V{TOP_MODULE}"), f"+test={test}", f"+period_ns={PERIOD_NS}"] + extra, log)
    with open(os.path.join(ROOT, log)) as handle:
        return handle.read()


# Find the window of each run, then dump the activity over it
def simulate(build):
    windows = {}
    idle_log = bench_run(build, "idle", [], os.path.join(build, "idle_full.log"))
    work_log = bench_run(build, "workload", [], os.path.join(build, "workload_full.log"))
    for name, text in (("idle", idle_log), ("workload", work_log)):
        if "BENCH PASS" not in text:
            raise CheckError(f"the {name} run fails on the netlist, see {build}/{name}_full.log")
    start = re.search(r"FIGURE idle_start_ns ([\d.]+)", idle_log)
    end = re.search(r"FIGURE idle_end_ns ([\d.]+)", idle_log)
    if not start or not end:
        raise CheckError("the idle run printed no idle_start_ns and idle_end_ns")
    windows["idle"] = (float(start.group(1)), float(end.group(1)))
    measured = re.search(r"measured window: cycles (\d+) to (\d+)", work_log)
    if not measured:
        raise CheckError("the workload run printed no measured window")
    # The bench counts a cycle at each rising edge, the first at half a period
    windows["workload"] = tuple((int(cycle) - 0.5) * PERIOD_NS for cycle in measured.groups())

    files = {}
    for name, (begin, finish) in windows.items():
        raw = os.path.join(ROOT, build, f"{name}_raw.saif")
        log = os.path.join(build, f"{name}_dump.log")
        text = bench_run(build, name, [f"+activity_file={raw}", f"+activity_from_ns={begin}",
                                       f"+activity_to_ns={finish}"], log)
        found = re.search(r"ACTIVITY start ([\d.]+)\s.*ACTIVITY end ([\d.]+)", text, re.S)
        if not found or "BENCH FAIL" in text:
            raise CheckError(f"the {name} run did not reach the end of its window, see {log}")
        cycles = (float(found.group(2)) - float(found.group(1))) / PERIOD_NS
        say(f"{name}: activity from {found.group(1)} to {found.group(2)} ns, {cycles:.0f} cycles")
        files[name] = os.path.join(ROOT, build, f"{name}.saif")
        rewrite_saif(raw, files[name], round((float(found.group(2)) - float(found.group(1))) * 1000))
        os.remove(raw)
    return files, windows


def level_power(directory, level, odb, views, runs, threads):
    script = os.path.join(directory, "power.tcl")
    with open(os.path.join(ROOT, script), "w") as handle:
        handle.write(POWER_TCL)
    log = os.path.join(directory, f"power_{level}.log")
    say(f"{level}: power of {len(runs) // 3} activity scopes on {odb} at TT")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script], log,
        {"POWER_ODB": odb, "POWER_PLATFORM": PLATFORM, "POWER_VIEWS": " ".join(views),
         "POWER_PERIOD_NS": str(PERIOD_NS), "POWER_RUNS": " ".join(runs)})
    with open(os.path.join(ROOT, log)) as handle:
        text = handle.read()
    sinks = re.search(r"CLOCK_SINKS_ON_PORT (\d+)", text)
    parasitics = re.search(r"^PARASITICS (\w+)", text, re.M)
    if not parasitics:
        raise CheckError(f"no parasitics in {log}")
    macros = set(re.findall(r"^MACRO (\S+)", text, re.M))
    ungated = {name.replace("\\", "") for name in re.findall(r"^UNGATED (\S+)", text, re.M)}
    free = re.findall(r"^FREE_CLOCK (\w+) (\d+) (\S+)", text, re.M)
    if free:
        say(f"{level}: on the free-running clock: " + ", ".join(
            f"{unit} {count} {kind}" for kind, count, unit in sorted(free, key=lambda item: (item[2], item[0]))))
    results = []
    for block in text.split("\nRUN ")[1:]:
        label = block.split()[0]
        units = unit_power(block, macros, ungated)
        if not units:
            raise CheckError(f"no instance power for {label} in {log}")
        annotated = re.search(r"^saif\s+(\d+)", block, re.M)
        missing = re.search(r"^unannotated\s+(\d+)", block, re.M)
        groups = [re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", block, re.M)
                  for group in ("Sequential", "Combinational", "Clock")]
        if not all(groups):
            raise CheckError(f"no power report for {label} in {log}")
        pins = (int(annotated.group(1)) if annotated else 0, int(missing.group(1)) if missing else 0)
        cells_w = sum(float(group.group(1)) for group in groups)
        results.append((label, cells_w, pins, units))
    if len(results) != len(runs) // 3:
        raise CheckError(f"{len(results)} power reports in {log}, expected {len(runs) // 3}")
    return results, int(sinks.group(1)) if sinks else -1, parasitics.group(1)


# Add up the standard-cell power of each unit, the first level of the
# instance names. Cells at the level's own top are the clock tree's buffers,
# split at the clock gates, and the few that repair put there.
def unit_power(block, macros, ungated):
    section = re.search(r"^INSTANCES \S+\n(.*?)^END_INSTANCES", block, re.M | re.S)
    units = {}
    if not section:
        return units
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        name = fields[4].replace("\\", "")
        if name in macros or fields[4] in macros:
            continue
        if name in ungated:
            unit = "clock tree, ungated"
        elif "/" in name:
            unit = name.split("/")[0]
        elif re.match(r"(clkbuf|clkload|delaybuf|cts)", name):
            unit = "clock tree, gated"
        else:
            unit = "level top"
        units[unit] = units.get(unit, 0.0) + total
    return units


def print_units(title, runs, scale):
    names = sorted(runs["idle"], key=lambda unit: -runs["idle"][unit])
    print(f"{title:24s} {'idle mW':>9s} {'workload mW':>12s}")
    for unit in names:
        print(f"  {unit:22s} {1e3 * runs['idle'][unit] / scale:9.3f} "
              f"{1e3 * runs['workload'].get(unit, 0.0) / scale:12.3f}")


def main():
    threads = int(os.environ.get("THREADS", "4"))
    directory = os.environ.get("POWER_DIR", "build/checks/idle_power")
    slice_odb = os.environ.get("POWER_SLICE_ODB", "")
    top_odb = os.environ.get("POWER_TOP_ODB", "")
    views = [os.environ.get("POWER_SLICE_VIEW", "")]
    given = {"idle": os.environ.get("POWER_IDLE_SAIF", ""), "workload": os.environ.get("POWER_WORKLOAD_SAIF", "")}
    os.makedirs(os.path.join(ROOT, directory), exist_ok=True)
    faults = []
    notes = []
    try:
        # Copy the databases first, since the flow may write them again
        # while the check runs
        copies = {}
        if not views[0] or not os.path.isfile(os.path.join(ROOT, views[0])):
            raise CheckError(f"no slice view at TT '{views[0]}' (POWER_SLICE_VIEW)")
        for level, source in ((SLICE, slice_odb), (TOP, top_odb)):
            if not source or not os.path.isfile(os.path.join(ROOT, source)):
                raise CheckError(f"no database {source}")
            copies[level] = os.path.join(directory, f"{level}.odb")
            shutil.copyfile(os.path.join(ROOT, source), os.path.join(ROOT, copies[level]))
            say(f"copied {source} to {copies[level]}")
        slice_odb = copies[SLICE]
        top_odb = copies[TOP]

        # Take given activity files, or simulate the bench on the netlists
        files = {}
        if given["idle"] or given["workload"]:
            for name, path in given.items():
                if not os.path.isfile(os.path.join(ROOT, path)):
                    raise CheckError(f"no {name} activity file {path}")
                with open(os.path.join(ROOT, path)) as handle:
                    duration = re.search(r"\(DURATION (\d+)\)", handle.read())
                if not duration:
                    raise CheckError(f"{path} has no DURATION")
                for level in (SLICE, TOP):
                    files[level, name] = os.path.join(ROOT, directory, f"{name}_given.saif")
                rewrite_saif(os.path.join(ROOT, path), files[SLICE, name], int(duration.group(1)))
                say(f"{name}: activity from {path}")
        else:
            windows = {}
            for level, (level_files, windows[level]) in all_activity(directory, threads, slice_odb,
                                                                     top_odb).items():
                for name, path in level_files.items():
                    files[level, name] = path
            if windows[SLICE] != windows[TOP]:
                raise CheckError(f"the two builds ran to different windows: {windows}")

        # Each slice's own activity on the slice database, the top's on its own.
        # The slices sit in the generate blocks of the top's RTL.
        runs = []
        for name in ("idle", "workload"):
            for index in range(8):
                runs += [f"{name}:{index}", files[SLICE, name], f"{BENCH}/dut/gen_slice\\\\[{index}\\\\]/slice"]
        slices, slice_sinks, slice_wires = level_power(directory, SLICE, slice_odb, [], runs, threads)
        runs = []
        for name in ("idle", "workload"):
            runs += [name, files[TOP, name], f"{BENCH}/dut"]
        tops, top_sinks, top_wires = level_power(directory, TOP, top_odb, views, runs, threads)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("FAIL: idle power check")
        return 1

    # Add up the standard-cell power of both levels for each run
    figures = {}
    pins = {}
    units = {SLICE: {"idle": {}, "workload": {}}, TOP: {"idle": {}, "workload": {}}}
    for label, watts, counts, unit_watts in slices + tops:
        name = label.split(":")[0]
        level = SLICE if ":" in label else TOP
        figures.setdefault(name, {}).setdefault(level, 0.0)
        figures[name][level] += watts
        for unit, value in unit_watts.items():
            units[level][name][unit] = units[level][name].get(unit, 0.0) + value
        pins.setdefault(level, [0, 0])
        pins[level][0] += counts[0]
        pins[level][1] += counts[1]
    print(f"{'run':10s} {'slices mW':>10s} {'top mW':>10s} {'total mW':>10s}")
    for name in ("idle", "workload"):
        total = figures[name][SLICE] + figures[name][TOP]
        print(f"{name:10s} {1e3 * figures[name][SLICE]:10.3f} {1e3 * figures[name][TOP]:10.3f} {1e3 * total:10.3f}")
    print_units("slice unit, per slice", units[SLICE], 8)
    print_units("top unit", units[TOP], 1)
    print(f"wires: {SLICE} {slice_wires}, {TOP} {top_wires}")
    idle = figures["idle"][SLICE] + figures["idle"][TOP]
    workload = figures["workload"][SLICE] + figures["workload"][TOP]
    for level, (annotated, missing) in pins.items():
        share = 100.0 * annotated / max(1, annotated + missing)
        print(f"{level}: {share:.1f}% of pins annotated from the activity files")
        if share < 95.0:
            faults.append(f"{level}: only {share:.1f}% of pins have simulated activity, the rest are guessed")
    for level, wires in ((SLICE, slice_wires), (TOP, top_wires)):
        if wires != "extracted":
            notes.append(f"{level} is not routed: its wires are estimated from placement")
    for level, sinks in ((SLICE, slice_sinks), (TOP, top_sinks)):
        if sinks > 0:
            notes.append(f"{level} has no clock tree yet ({sinks} clock pins on the clk port's net): "
                         f"its clock is ideal at 60 ps, no clock buffer is counted, and the ratio is an estimate")
    for note in notes:
        print(f"note: {note}")
    if workload <= 0:
        print("FAIL: the workload shows no standard-cell power")
        print("FAIL: idle power check")
        return 1
    ratio = 100.0 * idle / workload
    print(f"idle standard-cell power is {ratio:.1f}% of the workload's")
    if ratio > LIMIT_PCT:
        faults.append(f"idle power is {ratio:.1f}% of the workload's, above {LIMIT_PCT:.0f}%")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print("FAIL: idle power check")
        return 1
    print(f"PASS: idle power check, {ratio:.1f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
