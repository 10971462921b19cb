import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))

import netlist  # noqa: E402

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "dff.v",
    "empty.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIED_HIGH = {"scan_en", "test_mode", "rst_n", "cfg_rst_n"}
SIGNATURE_BITS = 64
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600


def log(message):
    print(message, flush=True)


# NETLISTS
# The final netlist is taken when there is one. Otherwise the placed database is written out
# again whenever it is newer than the copy in build/checks.
def level_netlist(level, out):
    final = ROOT / "build" / level / "6_final.v"
    if final.exists():
        return final
    database = ROOT / "build" / level / "4_place.odb"
    if not database.exists():
        raise FileNotFoundError(f"neither {final} nor {database} exists")
    written = out / level / "4_place.v"
    if written.exists() and written.stat().st_mtime >= database.stat().st_mtime:
        return written
    written.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(written))
    subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-threads", "1", "-exit",
                    str(HERE / "write_netlist.tcl")], env=environment, check=True, stdout=subprocess.DEVNULL)
    return written


def kit_directory():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def read_cells():
    kit = kit_directory()
    return netlist.read_cell_directions([kit / name for name in KIT_MODELS + [KIT_SEQUENTIAL]] + [HERE / "macros.v"])


def read_listed(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) .* elements (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# STRUCTURE
def trace_all(design, segments, failures, name):
    traced = []
    for chain in range(design.chain_count()):
        result = design.trace(chain, segments)
        if result["error"]:
            failures.append(f"{name} chain {chain} {result['error']}")
        traced.append(result)

    on_chain = {}
    for result in traced:
        for flop in result["flops"]:
            on_chain.setdefault(flop, []).append(result["chain"])
    twice = sorted(netlist.plain(flop) for flop, chains in on_chain.items() if len(chains) > 1)
    if twice:
        failures.append(f"{name}: {len(twice)} scan flops are on more than one chain, such as {twice[:3]}")
    scan_flops = design.scan_flops()
    off_chain = sorted(netlist.plain(flop.name) for flop in scan_flops if flop.name not in on_chain)
    if off_chain and not any(result["error"] for result in traced):
        failures.append(f"{name}: {len(off_chain)} scan flops are on no chain, such as {off_chain[:3]}")

    # Reset synchronizers stay out of the chains on purpose, so only other plain flops are misses.
    plain = sorted(netlist.plain(flop.name) for flop in design.plain_flops())
    unexpected = [flop for flop in plain if "reset_sync" not in flop]
    if unexpected:
        failures.append(f"{name}: {len(unexpected)} flops are not scan flops, such as {unexpected[:3]}")
    return traced, len(scan_flops), off_chain, plain


# STIMULUS
# Each chain gets 0011 for one block, its own random bits for the next and 0011 again, where a
# block is longer than the longest chain. Both patterns then pass every flop and reach scan_out.
def stimulus(chains, block):
    streams = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        flush = [(cycle >> 1) & 1 for cycle in range(block)]
        noise = [generator.getrandbits(1) for _ in range(block)]
        streams.append(flush + noise + flush)
    return streams


def write_stimulus(path, streams):
    cycles = len(streams[0])
    with open(path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(streams)))) + "\n")


def read_response(path, chains):
    rows = [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("//")]
    return ["".join(row[chains - 1 - chain] for row in rows) for chain in range(chains)]


def dut_binding(module):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "clk":
            connections.append(".clk(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in TIED_HIGH:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    return f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n"


# CELL MODELS
# Our two-state models and the kit's models of the same cells are run side by side in Icarus on
# one random sequence, and every printed output must agree.
def compare_cells(kit_sequential, work):
    printed = {}
    for name, model in (("kit", kit_sequential), ("own", HERE / "seq_cells.v")):
        image = work / f"cells_{name}.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "cell_compare_tb",
                        str(HERE / "cell_compare_tb.sv"), str(model)], check=True, capture_output=True, timeout=120)
        printed[name] = subprocess.run(["vvp", "-n", str(image)], check=True, capture_output=True, text=True,
                                       timeout=120).stdout.splitlines()
    if len(printed["kit"]) < 2000:
        raise RuntimeError(f"the cell comparison printed only {len(printed['kit'])} lines")
    for kit_line, own_line in zip(printed["kit"], printed["own"]):
        if kit_line != own_line:
            return f"our sequential cell models differ from the kit's: '{own_line}' against '{kit_line}'"
    return None


# SIMULATION
def build(sources, parameters, work, hierarchical):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-PINCONNECTEMPTY", "-Wno-LATCH",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-I" + str(work), "--Mdir", str(objects), "--top-module", "scan_shift_tb"]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    if hierarchical:
        command += ["--hierarchical"]
    command += [str(source) for source in sources]

    key = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        key.update(Path(source).read_bytes())
    key = key.hexdigest()
    stamp = objects / "build.key"
    binary = objects / "Vscan_shift_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log("verilator: netlist unchanged, reusing the build")
        return binary

    shutil.rmtree(objects, ignore_errors=True)
    start = time.time()
    with open(work / "build.log", "w") as output:
        status = subprocess.run(["nice"] + command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT).returncode
    if status != 0 or not binary.exists():
        tail = (work / "build.log").read_text().splitlines()[-20:]
        raise RuntimeError("verilator build failed:\n" + "\n".join(tail))
    stamp.write_text(key)
    log(f"verilator: built in {time.time() - start:.0f} s")
    return binary


def simulate(binary, work):
    stimulus_path = work / "stimulus.txt"
    response_path = work / "response.txt"
    response_path.unlink(missing_ok=True)
    start = time.time()
    result = subprocess.run([str(binary), f"+stimulus={stimulus_path}", f"+response={response_path}",
                             "+verilator+rand+reset+2", "+verilator+seed+7"],
                            capture_output=True, text=True, timeout=RUN_TIMEOUT)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout or not response_path.exists():
        raise RuntimeError(f"simulation did not finish (status {result.returncode}), see {work / 'run.log'}")
    log(f"simulation: {time.time() - start:.1f} s")
    return response_path


# ANALYSIS
def mismatches(sent, seen, delay, inverted, start, stop):
    wrong = 0
    for index in range(start, min(stop, len(seen) - delay)):
        if int(seen[index + delay]) != sent[index] ^ inverted:
            wrong += 1
    return wrong


def find_delay(sent, seen, block):
    """Delay and inversion at which the random block of a chain appears at its scan_out."""
    signature = "".join(str(bit) for bit in sent[block:block + SIGNATURE_BITS])
    inverse = "".join(str(1 - bit) for bit in sent[block:block + SIGNATURE_BITS])
    for inverted, text in ((0, signature), (1, inverse)):
        position = seen.find(text)
        if position >= 0:
            return position - block, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift through every chain of a level.")
    parser.add_argument("level", choices=["veleta_lane", "veleta"])
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--chains-file", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()

    level = args.level
    out = (args.out or ROOT / "build" / "checks").resolve()
    work = out / (level + ("_whole" if args.whole else ""))
    work.mkdir(parents=True, exist_ok=True)
    kit = kit_directory()
    kit_files = [kit / name for name in KIT_MODELS]
    kit_sequential = kit / KIT_SEQUENTIAL
    started = time.time()
    failures = []

    try:
        for path in kit_files + [kit_sequential]:
            if not path.exists():
                raise FileNotFoundError(f"cell model {path} is missing")
        top_path = args.netlist or level_netlist(level, out)
        lane_path = None
        if level == "veleta":
            lane_path = args.lane_netlist or level_netlist("veleta_lane", out)
        chains_file = args.chains_file or ROOT / "build" / level / "scan_chains.txt"
        listed = read_listed(chains_file)
    except (OSError, subprocess.CalledProcessError) as error:
        log(f"SCAN FAIL {level}: cannot start: {error}")
        return 2

    log(f"netlist: {top_path}")
    cells = read_cells()

    # STRUCTURAL TRACE
    submodules = {}
    segments = None
    lane_design = None
    lane_total = 0
    if lane_path is not None:
        log(f"lane netlist: {lane_path}")
        lane_module = netlist.read_netlist(lane_path)["veleta_lane"]
        lane_design = netlist.Design(lane_module, cells, {})
        lane_traced, lane_total, _, _ = trace_all(lane_design, None, failures, "veleta_lane")
        segments = [(lane_design.length(result), result["inverted"], result["latches"]) for result in lane_traced]
        submodules["veleta_lane"] = lane_module
    modules = netlist.read_netlist(top_path)
    design = netlist.Design(modules[level], cells, submodules)
    traced, scan_total, off_chain, plain = trace_all(design, segments, failures, level)
    chains = len(traced)
    if chains == 0:
        failures.append(f"{level} has no scan_in ports")
    lane_count = sum(1 for instance in design.module.instances if instance.cell == "veleta_lane")
    scan_total += lane_count * lane_total

    for result in traced:
        elements = len(result["flops"]) + len(result["segments"])
        if listed.get(result["chain"]) != elements and not result["error"]:
            failures.append(f"chain {result['chain']} has {elements} elements in the netlist but "
                            f"{listed.get(result['chain'])} in {chains_file.name}")
    if sorted(listed) != list(range(chains)):
        failures.append(f"{chains_file.name} lists chains {sorted(listed)}, the netlist has {chains}")

    # SIMULATED CELLS
    # Only the shift cone is simulated unless --whole is given.
    sources = [HERE / "scan_shift_tb.sv", HERE / "seq_cells.v", HERE / "macros.v"] + kit_files
    kept_inputs = None
    lane_summary = ""
    if lane_design is not None:
        lane_kept, lane_ports = lane_design.shift_cone()
        if args.whole:
            lane_kept = lane_design.module.instances
        kept_inputs = {"veleta_lane": lane_ports}
        lane_netlist = work / "veleta_lane_simulated.v"
        lane_design.write_cone(lane_netlist, lane_kept, open_dont_care=not args.whole)
        (work / "hier.vlt").write_text('`verilator_config\nhier_block -module "veleta_lane"\n')
        sources += [lane_netlist, work / "hier.vlt"]
        lane_summary = f", {len(lane_kept)} of {len(lane_design.module.instances)} per lane"
    kept, _ = design.shift_cone(kept_inputs)
    if args.whole:
        kept = design.module.instances
    simulated = work / f"{level}_simulated.v"
    design.write_cone(simulated, kept, open_dont_care=not args.whole)
    sources.append(simulated)
    log(f"simulated: {len(kept)} of {len(design.module.instances)} cells of {level}{lane_summary}")

    lengths = [design.length(result) for result in traced]
    block = max(lengths + [max(listed.values(), default=0)] + [1]) + 16
    streams = stimulus(chains, block)
    write_stimulus(work / "stimulus.txt", streams)
    (work / "scan_shift_dut.svh").write_text(dut_binding(design.module))

    try:
        difference = compare_cells(kit_sequential, work)
        if difference:
            failures.append(difference)
        binary = build(sources, {"CHAINS": chains, "CYCLES": 3 * block}, work, lane_design is not None)
        response = read_response(simulate(binary, work), chains)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        log(str(error))
        log(f"SCAN FAIL {level}: the simulation could not run")
        return 2

    # PER CHAIN
    for result in traced:
        chain = result["chain"]
        sent, seen = streams[chain], response[chain]
        length = lengths[chain]
        delay, inverted = find_delay(sent, seen, block)
        expected_inversion = result["inverted"]
        flush_wrong = mismatches(sent, seen, length, expected_inversion, 0, block)
        random_wrong = mismatches(sent, seen, length, expected_inversion, block, 2 * block)
        if "x" in seen[length:].lower():
            failures.append(f"chain {chain}: scan_out[{chain}] is unknown after {length} cycles")
        if delay is None:
            failures.append(f"chain {chain}: the random pattern never reaches scan_out[{chain}]")
        elif delay != length or inverted != expected_inversion:
            failures.append(f"chain {chain}: the pattern reaches scan_out[{chain}] after {delay} cycles "
                            f"{'inverted' if inverted else 'true'}, the netlist has {length} flops "
                            f"({'inverting' if expected_inversion else 'not inverting'})")
        if flush_wrong or random_wrong:
            failures.append(f"chain {chain}: {flush_wrong} bits of 0011 and {random_wrong} random bits "
                            f"differ at scan_out[{chain}] after {length} cycles")
        status = "ok" if not (flush_wrong or random_wrong) and delay == length and inverted == expected_inversion else "MISS"
        where = f" through {', '.join(result['segments'])}" if result["segments"] else ""
        cut = " up to the break" if result["error"] else ""
        log(f"chain {chain}: {length} flops{cut}{where}, {result['latches']} lockup latches, listed "
            f"{listed.get(chain)} elements, shifted {delay if delay is not None else 'none'}"
            f"{' inverted' if inverted else ''}, 0011 {flush_wrong} wrong, random {random_wrong} wrong: {status}")

    log(f"scan flops: {scan_total} in the netlist, {sum(lengths)} on chains, {len(off_chain)} on none")
    if off_chain:
        (work / "off_chain.txt").write_text("\n".join(off_chain) + "\n")
        log(f"flops on no chain: {work / 'off_chain.txt'}")
    if plain:
        log(f"flops outside scan: {len(plain)} ({', '.join(plain[:4])}{', ...' if len(plain) > 4 else ''})")
    if sum(lengths) != scan_total and not failures:
        failures.append(f"{scan_total} scan flops in the netlist but {sum(lengths)} on chains")

    for failure in failures:
        log(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    log(f"SCAN {verdict} {level}: {chains} chains, {sum(lengths)} flops shifted, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
