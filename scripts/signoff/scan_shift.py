#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of one level
# ============================================================================
"""Each chain's length is measured in Icarus Verilog and compared with the
flow's chain list. The last line is PASS or FAIL scan_shift_LEVEL."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Chains of the specification's scan plan
# ----------------------------------------------------------------------------
# Port index to clock, per level. At the top, ports 0 to 15 are the
# partitions' chains (u_channelN carries ports 4N to 4N+3).
PLAN = {
    "scp_channel": {port: "clk_core" for port in range(4)},
    "enping_scp": dict(
        [(port, "clk_core") for port in range(20)] + [(20, "clk_laser")]),
}
PARTITION_PORTS = range(16)
PARTITION_CHAINS = 4

KIT = "ihp-sg13g2/libs.ref"
CELL_MODEL = "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = "sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODEL = "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
SRAM_CORE = "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path):
    """Return {port: (clock, length, [flop names])} from a chain list."""
    if not path.is_file():
        raise CheckError("chain list %s is missing" % path)
    chains = {}
    members = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 6:
                raise CheckError("%s:%d: unparsed chain line" % (path, number))
            port = int(fields[1])
            if fields[2] != "scan_in[%d]" % port or fields[3] != "scan_out[%d]" % port:
                raise CheckError("%s:%d: chain %d is not on scan_in[%d] and scan_out[%d]"
                                 % (path, number, port, port, port))
            chains[port] = (fields[4], int(fields[5]))
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            members.setdefault(int(fields[0]), []).append(
                (int(fields[1]), fields[2].replace("\\", "")))
        else:
            raise CheckError("%s:%d: unparsed line" % (path, number))

    result = {}
    for port, (clock, length) in chains.items():
        flops = sorted(members.pop(port, []))
        if [position for position, _ in flops] != list(range(len(flops))):
            raise CheckError("%s: chain %d lists its flops out of order" % (path, port))
        if len(flops) != length:
            raise CheckError("%s: chain %d has length %d but lists %d flops"
                             % (path, port, length, len(flops)))
        result[port] = (clock, length, [name for _, name in flops])
    if members:
        raise CheckError("%s: flops listed for undeclared chains %s"
                         % (path, sorted(members)))
    return result


def netlist_instances(path, module):
    """Instance names of one module of a netlist, without escapes."""
    names = set()
    inside = False
    for line in path.read_text().splitlines():
        if re.match(r"\s*module\s+%s\b" % re.escape(module), line):
            inside = True
        elif inside and re.match(r"\s*endmodule\b", line):
            break
        elif inside:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("input", "output", "inout", "wire"):
                names.add(match.group(2).lstrip("\\"))
    if not inside:
        raise CheckError("%s holds no module %s" % (path, module))
    return names


# ----------------------------------------------------------------------------
# Broken copy for the failure run
# ----------------------------------------------------------------------------
def break_chain(source, target, chains, port):
    """Give flop k of a chain the scan input of flop k-1, so that the chain
    skips one flop and is one shorter than listed."""
    flops = chains[port][2]
    if len(flops) < 2:
        raise CheckError("chain %d lists no flops of this netlist to break" % port)
    position = len(flops) // 2
    victim, skipped = flops[position], flops[position - 1]
    text = source.read_text()

    def scd_of(name):
        escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name)
        head = re.search(r"\s%s\s*\(" % escaped, text)
        if not head:
            raise CheckError("instance %s not found in %s" % (name, source))
        stop = text.index(";", head.end())
        pin = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)").search(text, head.end(), stop)
        if not pin:
            raise CheckError("no SCD pin found for %s in %s" % (name, source))
        return pin

    previous_net = scd_of(skipped).group(1)
    # An escaped identifier ends at white space, so it keeps the space
    # before the closing parenthesis
    if previous_net.startswith("\\"):
        previous_net += " "
    match = scd_of(victim)
    text = text[:match.start(1)] + previous_net + text[match.end(1):]
    target.write_text(text)
    return "%s takes the scan input of %s (%s)" % (victim, skipped, previous_net)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_probes(path, chains, top):
    """Testbench include with one probe vector per chain, scan_in side in
    bit 0, and the task that checks them."""
    lines = []
    for port in sorted(chains):
        flops = chains[port][2]
        scope = "dut."
        if top and port in PARTITION_PORTS:
            scope = "dut.u_channel%d." % (port // PARTITION_CHAINS)
        terms = []
        for flop in reversed(flops):
            if re.fullmatch(r"[A-Za-z_]\w*", flop):
                terms.append("%s%s.Q" % (scope, flop))
            else:
                terms.append("%s\\%s .Q" % (scope, flop))
        lines.append("wire [%d:0] probe_%d = {\n  %s\n};" % (len(flops) - 1, port, ",\n  ".join(terms)))
    lines.append("")
    lines.append("task automatic check_positions(input int cycle);")
    for port in sorted(chains):
        lines.append("  check_chain(%d, cycle, %d, probe_%d);" % (port, len(chains[port][2]), port))
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s" % (command[0], timeout))
    return result.returncode


def sha(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(PLAN), required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--channel-netlist", type=pathlib.Path)
    parser.add_argument("--channel-chains", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--pdk", type=pathlib.Path, required=True)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    name = "scan_shift_%s" % args.level
    args.out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        verdict = simulate(args, report)
    except CheckError as error:
        verdict = "FAIL %s: %s" % (name, error)
    report.append("")
    report.append(verdict)
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if verdict.startswith("PASS") else 1)


def simulate(args, report):
    name = "scan_shift_%s" % args.level
    top = args.level == "enping_scp"
    kit = args.pdk / KIT
    report.append("%s: scan shift simulation of %s" % (name, args.level))

    # Chain lists against the scan plan
    chains = read_chains(args.chains)
    report.append("read %s (%d chains)" % (args.chains, len(chains)))
    expected = {}
    sources = {}
    netlists = [args.netlist]
    if top:
        if not args.channel_netlist or not args.channel_chains:
            raise CheckError("the top needs the partition's netlist and chain list")
        channel = read_chains(args.channel_chains)
        report.append("read %s (%d chains)" % (args.channel_chains, len(channel)))
        if sorted(channel) != list(range(PARTITION_CHAINS)):
            raise CheckError("the partition list holds chains %s" % sorted(channel))
        for port in PARTITION_PORTS:
            if port in chains:
                raise CheckError("the top list claims partition port %d" % port)
            chains[port] = channel[port % PARTITION_CHAINS]
            sources[port] = "u_channel%d chain %d" % (port // PARTITION_CHAINS, port % PARTITION_CHAINS)
        netlists.append(args.channel_netlist)

    plan = PLAN[args.level]
    if sorted(chains) != sorted(plan):
        raise CheckError("chains %s where the scan plan has %s" % (sorted(chains), sorted(plan)))
    for port, clock in plan.items():
        if chains[port][0] != clock:
            raise CheckError("chain %d is on %s, the plan puts it on %s" % (port, chains[port][0], clock))
        expected[port] = chains[port][1]
        sources.setdefault(port, "own chain")

    # Listed flops exist in the netlist
    for netlist in netlists:
        if not netlist.is_file():
            raise CheckError("netlist %s is missing" % netlist)
        report.append("read %s (sha256 %s)" % (netlist, sha(netlist)))
    instances = {args.level: netlist_instances(args.netlist, args.level)}
    if top:
        instances["scp_channel"] = netlist_instances(args.channel_netlist, "scp_channel")
    for port, (_, _, flops) in chains.items():
        module = "scp_channel" if top and port in PARTITION_PORTS else args.level
        missing = [flop for flop in flops if flop not in instances[module]]
        if missing:
            raise CheckError("chain %d lists %d flops missing from the netlist, first %s"
                             % (port, len(missing), missing[0]))

    # Balance within one flop per level and clock
    groups = {}
    for port, (clock, length, _) in chains.items():
        level = "partition" if top and port in PARTITION_PORTS else args.level
        groups.setdefault((level, clock), []).append(length)
    for (level, clock), lengths in sorted(groups.items()):
        report.append("balance %s %s: %d to %d flops" % (level, clock, min(lengths), max(lengths)))
        if max(lengths) - min(lengths) > 1:
            raise CheckError("%s chains on %s differ by %d flops" % (level, clock, max(lengths) - min(lengths)))

    # Broken copy for the failure run
    if args.break_chain is not None:
        if args.break_chain not in chains or (top and args.break_chain in PARTITION_PORTS):
            raise CheckError("chain %d is not one of this netlist's own" % args.break_chain)
        netlists[0] = args.out / ("%s_broken.v" % args.level)
        change = break_chain(args.netlist, netlists[0], chains, args.break_chain)
        report.append("broken copy %s: %s" % (netlists[0], change))

    # Models, compile and run
    models = args.out / "cells.v"
    if run([sys.executable, "tb/xcheck/cell_models.py", str(kit / CELL_MODEL),
            str(kit / CELL_PRIMITIVES), str(models)], args.out / "models.log", 300) != 0:
        raise CheckError("cell models not written, see %s" % (args.out / "models.log"))

    expected_file = args.out / "chains.hex"
    expected_file.write_text("".join("%x\n" % expected[port] for port in sorted(expected)))

    probes = args.out / "probes.svh"
    write_probes(probes, chains, top)

    image = args.out / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DCHAINS=%d" % len(expected),
                       '-DCHAINS_FILE="%s"' % expected_file, '-DSCAN_PROBES="%s"' % probes,
                       "-s", "scan_shift_tb",
                       "-o", str(image), "tb/scan/scan_shift_tb.sv"]
    if top:
        compile_command.insert(2, "-DSCAN_TOP")
    compile_command += [str(path) for path in netlists]
    compile_command += [str(models), str(kit / SRAM_MODEL), str(kit / SRAM_CORE)]
    report.append("compile: %s" % " ".join(compile_command))
    if run(compile_command, args.out / "compile.log", 1800) != 0:
        raise CheckError("iverilog failed, see %s" % (args.out / "compile.log"))

    log = args.out / "simulation.log"
    code = run(["vvp", "-n", str(image)], log, args.timeout)
    lines = log.read_text().splitlines()
    measured = {}
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+) length (-?\d+)", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        if line.startswith("scan_shift:") or line.startswith("PASS") or line.startswith("FAIL"):
            report.append(line)
    for port in sorted(expected):
        report.append("chain %2d %-9s %-22s listed %4d measured %s"
                      % (port, chains[port][0], sources[port], expected[port],
                         measured.get(port, "none")))

    final = [line for line in lines if line.startswith(("PASS scan_shift", "FAIL scan_shift"))]
    if code != 0 or final != ["PASS scan_shift"]:
        reason = final[-1].split(":", 1)[-1].strip() if final else "no verdict in %s (exit %d)" % (log, code)
        raise CheckError(reason)
    if sorted(measured) != sorted(expected):
        raise CheckError("the simulation reported chains %s" % sorted(measured))

    report.append("not checked: capture, and any timing, since every cell has zero delay")
    return "PASS %s" % name


if __name__ == "__main__":
    main()
