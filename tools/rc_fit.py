#!/usr/bin/env python3
# writes flow/layer_rc.tcl (fit), and times the global route estimate against extraction (timing)
import argparse
import os
import subprocess
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# platform via values, scaled by the fitted single via value
PLATFORM_VIA_R = dict(V1=0.0172, V2=0.0172, V3=0.0172, V4=0.0118, V5=0.0118, V6=0.0082, V7=0.0082, V8=0.0063)

# The routed tree reaches its far sinks over longer paths than the global
# route's tree, so the summed resistance per net fits well but the wire delay
# to the far loads of high-fanout nets comes out short. Wire resistance is
# raised by this factor, which was set on the end-to-end comparison at SS of
# four routed builds.
R_CORRELATION = 1.5

THREADS = 4

LOAD = """
set platform {platform}
set corner {corner}
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach {{group date}} {{AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}} {{
  foreach vt {{LVT RVT SLVT}} {{
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${{group}}_${{vt}}_{tag}_nldm_$date.lib*]
  }}
}}
foreach macro {{fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}} {{
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}}
read_db {odb}
read_sdc {sdc}
if {{[file exists $platform/derate.tcl]}} {{
  source $platform/derate.tcl
}}
set_propagated_clock [all_clocks]

proc timing_dump {{file ends}} {{
  set out [open $file w]
  puts $out "worst [expr {{[sta::worst_slack_cmd max] * 1e12}}]"
  foreach pin $ends {{
    set path [find_timing_paths -path_delay max -to [get_pins $pin]]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    puts $out "end $pin [get_property $path slack] $launch $arrival"
  }}
  foreach pin [all_registers -clock_pins] {{
    puts $out "clock [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }}
  close $out
}}
"""

EXTRACTED = """
read_spef -corner $corner {spef}
report_parasitic_annotation
set ends {{}}
set out [open {work}/ends_{corner}.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count {count} -endpoint_path_count 1 -sort_by_slack] {{
  lappend ends [get_full_name [get_property $path endpoint]]
  puts $out [lindex $ends end]
}}
close $out
timing_dump {work}/extracted_{corner}.txt $ends
"""

ESTIMATED = """
set in [open {work}/ends_{corner}.txt]
set ends [split [string trim [read $in]] "\\n"]
close $in
if {{![grt::have_routes]}} {{
  error "no global route in {odb}"
}}
source $platform/setRC.tcl
estimate_parasitics -global_routing
timing_dump {work}/platform_{corner}.txt $ends
source {layer_rc}
estimate_parasitics -global_routing
timing_dump {work}/layer_rc_{corner}.txt $ends
"""

LENGTHS = """
read_db {odb}
if {{![grt::have_routes]}} {{
  error "no global route in {odb}"
}}
report_wire_length -net [get_nets *] -global_route -verbose -file {work}/global_route.csv
"""

ROUTED = """
read_db {odb}
report_wire_length -net [get_nets *] -detailed_route -verbose -file {work}/routed.csv
set out [open {work}/nets.txt w]
foreach net [[ord::get_db_block] getNets] {{
  puts $out "[$net getName] [$net getSigType]"
}}
close $out
"""


def run_openroad(work, name, script):
    path = os.path.join(work, name + ".tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), path],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if result.returncode != 0 or "\nError" in text or text.startswith("Error"):
        sys.exit(f"rc_fit: openroad session {name} failed, see {log}")


def clean(name):
    return name.replace("\\", "")


def read_lengths(path, tag):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            sys.exit(f"rc_fit: unexpected header in {path}")
        columns = [header.index(layer + "_wl") - 1 for layer in LAYERS]
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != tag or len(fields) != len(header):
                sys.exit(f"rc_fit: unparsed line in {path}: {line.strip()}")
            values = [float(field) for field in fields[2:]]
            lengths[clean(fields[1])] = (numpy.array([values[column - 1] for column in columns]), values[2], values[1])
    if not lengths:
        sys.exit(f"rc_fit: no net in {path}")
    return lengths


def read_spef(path):
    # total, ground and coupling capacitance in fF and summed resistance in kohm
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        units = {}
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key] = " ".join(fields[1:])
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = clean(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * 1000.0, 0.0, 0.0, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and len(fields) == 2 and key.startswith("*"):
                names[key] = fields[1]
            elif net is not None and section == "*CAP":
                if len(fields) == 3:
                    net[1] += float(fields[2]) * 1000.0
                elif len(fields) == 4:
                    net[2] += float(fields[3]) * 1000.0
                else:
                    sys.exit(f"rc_fit: unparsed capacitance in {path}: {line.strip()}")
            elif net is not None and section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"rc_fit: unparsed resistance in {path}: {line.strip()}")
                net[3] += float(fields[3]) / 1000.0
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        sys.exit(f"rc_fit: units {units} in {path}, expected 1 PF and 1 OHM")
    if not nets:
        sys.exit(f"rc_fit: no net in {path}")
    return nets


def fit(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    results = os.path.abspath(args.results)
    run_openroad(work, "lengths", LENGTHS.format(odb=f"{results}/5_1_grt.odb", work=work))
    run_openroad(work, "routed", ROUTED.format(odb=f"{results}/6_final.odb", work=work))
    global_route = read_lengths(f"{work}/global_route.csv", "grt:")
    routed = read_lengths(f"{work}/routed.csv", "drt:")
    kinds = dict(line.split()[:2] for line in open(f"{work}/nets.txt"))
    kinds = {clean(name): kind for name, kind in kinds.items()}
    spef = read_spef(f"{results}/6_final.spef")

    classes = {"signal": [], "clock": []}
    for name, extracted in spef.items():
        kind = kinds.get(name)
        if kind not in ("SIGNAL", "CLOCK") or name not in global_route or name not in routed:
            continue
        if global_route[name][0].sum() <= 0 or routed[name][0].sum() <= 0:
            continue
        classes[kind.lower()].append(name)
    nets = classes["signal"] + classes["clock"]
    print(f"nets with a global route, a routed wire and parasitics: {len(classes['signal'])} signal, {len(classes['clock'])} clock")
    print("coupling capacitance counts as ground capacitance, as read_spef does by default in the flow's timing")

    platform_c, platform_r = read_platform()
    for label, names in (("signal", classes["signal"]), ("clock", classes["clock"])):
        grt = numpy.array([global_route[name][0] for name in names])
        drt = numpy.array([routed[name][0] for name in names])
        grt_vias = numpy.array([global_route[name][1] for name in names])
        drt_vias = numpy.array([routed[name][1] for name in names])
        extracted = numpy.array([spef[name] for name in names])
        print(f"\n{label} nets")
        print("layer        routed um  global um  routed/global")
        for index, layer in enumerate(LAYERS):
            print(f"{layer:<8} {drt[:, index].sum():>13.0f} {grt[:, index].sum():>10.0f} {drt[:, index].sum() / max(grt[:, index].sum(), 1e-9):>14.3f}")
        print(f"vias     {drt_vias.sum():>13.0f} {grt_vias.sum():>10.0f}")
        ratio = drt.sum(1) / grt.sum(1)
        long = grt.sum(1) > 50.0
        print(f"routed/global per net: median {numpy.median(ratio):.3f}, 10% {numpy.percentile(ratio, 10):.3f}, "
              f"90% {numpy.percentile(ratio, 90):.3f}; nets over 50 um {numpy.median(ratio[long]):.3f} ({long.sum()} nets)")
        print(f"extracted: {extracted[:, 0].sum():.0f} fF ({extracted[:, 1].sum():.0f} ground, {extracted[:, 2].sum():.0f} coupling), "
              f"{extracted[:, 3].sum():.0f} kohm")
        print(f"platform values on the global route: {(grt @ platform_c).sum():.0f} fF, "
              f"{(grt @ platform_r).sum() + PLATFORM_VIA_R['V1'] * grt_vias.sum():.0f} kohm")

    grt = numpy.array([global_route[name][0] for name in nets])
    drt = numpy.array([routed[name][0] for name in nets])
    grt_vias = numpy.array([global_route[name][1] for name in nets])
    drt_vias = numpy.array([routed[name][1] for name in nets])
    extracted = numpy.array([spef[name] for name in nets])
    print("\nleast squares over signal and clock nets, per um and per via")
    fits = {}
    for label, lengths, vias in (("routed", drt, drt_vias), ("global", grt, grt_vias)):
        capacitance = numpy.linalg.lstsq(lengths, extracted[:, 0], rcond=None)[0]
        resistance = numpy.linalg.lstsq(numpy.column_stack([lengths, vias]), extracted[:, 3], rcond=None)[0]
        fits[label] = (capacitance, resistance)
        print(f"on {label} length")
        print("  C fF/um  " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, capacitance)))
        print("  R kohm/um " + " ".join(f"{layer} {value:.5f}" for layer, value in zip(LAYERS, resistance)) + f" via {resistance[-1]:.5f}")
        print(f"  rms residual {numpy.sqrt(numpy.mean((lengths @ capacitance - extracted[:, 0]) ** 2)):.2f} fF, "
              f"{numpy.sqrt(numpy.mean((numpy.column_stack([lengths, vias]) @ resistance - extracted[:, 3]) ** 2)):.3f} kohm")
    print("\nnets on one layer (90% of their routed length, at least 5 um)")
    for index, layer in enumerate(LAYERS):
        single = (drt[:, index] > 0.9 * drt.sum(1)) & (drt[:, index] > 5.0)
        if single.sum() >= 20:
            print(f"  {layer} {single.sum():>5} nets  {extracted[single, 0].sum() / drt[single, index].sum():.4f} fF/um  "
                  f"{extracted[single, 3].sum() / drt[single, index].sum():.5f} kohm/um (vias included)")

    # The global route overstates the length of short nets, so capacitance
    # fitted on its lengths comes out 20 to 30% under the wire's own on M2 and
    # M3 and the cells on critical paths see too little load. Capacitance
    # therefore takes the fit on routed length, resistance the fit on global
    # length.
    capacitance = fits["routed"][0]
    resistance = fits["global"][1]
    write_layer_rc(args.output, capacitance, resistance)
    print(f"\nwritten {args.output}")


def read_platform():
    capacitance = {}
    resistance = {}
    with open(f"{PLATFORM}/setRC.tcl") as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["set_layer_rc", "-layer"]:
                options = dict(zip(fields[3::2], fields[4::2]))
                capacitance[fields[2]] = float(options["-capacitance"])
                resistance[fields[2]] = float(options["-resistance"])
    return numpy.array([capacitance[layer] for layer in LAYERS]), numpy.array([resistance[layer] for layer in LAYERS])


def write_layer_rc(path, capacitance, resistance):
    via_scale = resistance[-1] / PLATFORM_VIA_R["V1"]
    lines = [
        "# written by tools/rc_fit.py fit from the extraction of one routed build (run record: global route parasitics against extraction)",
        "# M1 carries no routed wire, so it keeps the platform's values",
        "set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10",
    ]
    for index, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[index] * R_CORRELATION:.4e} -capacitance {capacitance[index]:.4e}")
    lines.append("# placement estimates were not calibrated and keep the platform's values")
    lines.append("set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01")
    lines.append("set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01")
    lines.append("")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {PLATFORM_VIA_R[via] * via_scale:.3e}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_dump(path):
    worst = None
    ends = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "worst":
                worst = float(fields[1])
            elif fields[0] == "end" and len(fields) == 5:
                ends[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            else:
                sys.exit(f"rc_fit: unparsed line in {path}: {line.strip()}")
    if worst is None or not ends or not clocks:
        sys.exit(f"rc_fit: incomplete dump {path}")
    return worst, ends, clocks


def timing(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    results = os.path.abspath(args.results)
    tag = {"slow": "SS", "fast": "FF"}[args.corner]
    load = lambda odb, sdc: LOAD.format(platform=PLATFORM, corner=args.corner, tag=tag, odb=odb, sdc=sdc)
    run_openroad(work, f"extracted_{args.corner}",
                 load(f"{results}/6_final.odb", f"{results}/6_final.sdc")
                 + EXTRACTED.format(spef=f"{results}/6_final.spef", work=work, corner=args.corner, count=args.endpoints))
    run_openroad(work, f"estimated_{args.corner}",
                 load(f"{results}/5_1_grt.odb", f"{results}/5_1_grt.sdc")
                 + ESTIMATED.format(work=work, corner=args.corner, odb=f"{results}/5_1_grt.odb",
                                    layer_rc=os.path.abspath(args.layer_rc)))
    extracted = read_dump(f"{work}/extracted_{args.corner}.txt")
    estimates = {"platform": read_dump(f"{work}/platform_{args.corner}.txt"),
                 "layer_rc": read_dump(f"{work}/layer_rc_{args.corner}.txt")}
    order = [line.strip() for line in open(f"{work}/ends_{args.corner}.txt") if line.strip()]

    print(f"corner {args.corner}, worst setup slack in ps")
    print(f"  extracted {extracted[0]:.1f}")
    for name, (worst, _, _) in estimates.items():
        print(f"  {name} {worst:.1f}, estimate minus extraction {worst - extracted[0]:+.1f}")
    print("\nendpoint, extracted slack, then for each estimate: slack minus extracted, clock part, data part")
    for pin in order[:20]:
        slack, launch, arrival = extracted[1][pin]
        row = f"{pin:<48} {slack:7.1f}"
        for name, (_, ends, _) in estimates.items():
            other = ends[pin]
            data = -((other[2] - other[1]) - (arrival - launch))
            row += f" | {name} {other[0] - slack:+6.1f} {other[0] - slack - data:+6.1f} {data:+6.1f}"
        print(row)
    for name, (_, ends, clocks) in estimates.items():
        differences = numpy.array([ends[pin][0] - extracted[1][pin][0] for pin in order])
        arrivals = numpy.array([clocks[pin] - extracted[2][pin] for pin in extracted[2] if pin in clocks])
        print(f"{name}: {len(order)} worst endpoints, slack difference mean {differences.mean():+.1f}, rms {numpy.sqrt((differences ** 2).mean()):.1f}, "
              f"range {differences.min():+.1f} to {differences.max():+.1f}; clock arrival difference at {len(arrivals)} register clock pins "
              f"mean {arrivals.mean():+.1f}, range {arrivals.min():+.1f} to {arrivals.max():+.1f}")
    sample = sorted(extracted[2])[:: max(1, len(extracted[2]) // 6)][:6]
    print("\nclock arrival, extracted and estimate minus extraction")
    for pin in sample:
        print(f"  {pin:<56} {extracted[2][pin]:7.1f} " + " ".join(
            f"{name} {clocks[pin] - extracted[2][pin]:+6.1f}" for name, (_, _, clocks) in estimates.items()))

    gap = estimates["layer_rc"][0] - extracted[0]
    if abs(gap) > args.limit:
        print(f"RC FAIL: worst setup estimate {gap:+.1f} ps from extraction at {args.corner}, limit {args.limit} ps")
        sys.exit(1)
    print(f"RC PASS: worst setup estimate {gap:+.1f} ps from extraction at {args.corner}, limit {args.limit} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_command = commands.add_parser("fit")
    fit_command.add_argument("results")
    fit_command.add_argument("work")
    fit_command.add_argument("--output", default="flow/layer_rc.tcl")
    timing_command = commands.add_parser("timing")
    timing_command.add_argument("results")
    timing_command.add_argument("work")
    timing_command.add_argument("--corner", choices=["slow", "fast"], default="slow")
    timing_command.add_argument("--layer-rc", default="flow/layer_rc.tcl")
    timing_command.add_argument("--endpoints", type=int, default=500)
    timing_command.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()
    {"fit": fit, "timing": timing}[args.command](args)


if __name__ == "__main__":
    main()
