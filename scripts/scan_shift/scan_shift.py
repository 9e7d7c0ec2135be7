#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

CHAINS = 8
MARGIN = 64
SNAPSHOTS = 16
SNAPSHOT_SPACING = 7
CLOCK_TO_Q_NS = 0.1


def stop(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DESCRIPTION
def read_description(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as file:
        header = file.readline().split()
        if header != ["chain", "position", "instance", "edge"]:
            stop(f"{path} does not begin with the line: chain position instance edge")
        for number, line in enumerate(file, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("rise", "fall"):
                stop(f"{path} line {number} is not a chain entry")
            chain = int(fields[0])
            if chain not in chains:
                stop(f"{path} line {number} names chain {chain}, the block has chains 0 to {CHAINS - 1}")
            if int(fields[1]) != len(chains[chain]):
                stop(f"{path} line {number} gives position {fields[1]} of chain {chain}, expected {len(chains[chain])}")
            chains[chain].append((unescape(fields[2]), fields[3]))
    for chain, members in chains.items():
        if not members:
            stop(f"{path} has no entry for chain {chain}")
    return chains


# NETLIST FLOPS
def read_flops(path):
    flops = {}
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if match and re.match(r"sg13g2_s?df", match.group(1)):
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


def reference(name):
    return f"dut.\\{name} .Q" if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"dut.{name}.Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.description):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.v")
    os.makedirs(arguments.build, exist_ok=True)

    chains = read_description(arguments.description)
    flops = read_flops(arguments.netlist)
    if not flops:
        stop(f"{arguments.netlist} holds no flop")
    described = {name for members in chains.values() for name, _ in members}
    off_chain = sorted(set(flops) - described)
    missing = described - set(flops)

    # CELL MODELS WITH A CLOCK-TO-Q DELAY
    # The kit's models switch Q in zero time. Behind a clock tree of zero-delay buffers a flop
    # on a deeper branch would then see its neighbour's new Q and lose a bit, so every
    # sequential output gets a small delay in a copy of the models.
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as file:
        models, count = re.subn(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #{CLOCK_TO_Q_NS} (\2,", file.read(), flags=re.M)
    if count == 0:
        stop("no flop output found in the kit's cell models")
    models_path = os.path.join(arguments.build, "sg13g2_stdcell_q_delay.v")
    with open(models_path, "w") as file:
        file.write(models)

    # STIMULUS
    # Every chain gets its own random pattern, so that crossed chains cannot pass.
    longest = max(len(members) for members in chains.values())
    run = longest + MARGIN
    flush_start = run
    random_start = 2 * run
    random_length = 2 * longest + MARGIN + SNAPSHOTS * SNAPSHOT_SPACING
    cycles = random_start + random_length + run
    generator = random.Random(1)
    inputs = {}
    for chain in range(CHAINS):
        bits = [0] * run + [1] * run
        bits += [generator.randint(0, 1) for _ in range(random_length)]
        bits += [0] * run
        inputs[chain] = bits
    snapshots = [random_start + longest + MARGIN // 2 + SNAPSHOT_SPACING * index for index in range(SNAPSHOTS)]

    stimulus_path = os.path.join(arguments.build, "stimulus.hex")
    with open(stimulus_path, "w") as file:
        for cycle in range(cycles):
            word = sum(inputs[chain][cycle] << chain for chain in range(CHAINS))
            word |= (cycle in snapshots) << 8
            file.write(f"{word:03x}\n")

    # FLOP RECORDER
    # Only flops that exist in the netlist are referenced, so that a wrong name is reported
    # here rather than stopping the compile.
    with open(os.path.join(arguments.build, "scan_flops.vh"), "w") as file:
        file.write("task record_flops;\n  begin\n")
        for chain in range(CHAINS):
            names = [name for name, _ in chains[chain] if name in flops]
            file.write(f'    $fwrite(response, "flops {chain} ");\n')
            for start in range(0, len(names), 32):
                group = names[start:start + 32]
                file.write(f'    $fwrite(response, "{"%b" * len(group)}", {", ".join(reference(name) for name in group)});\n')
            file.write('    $fwrite(response, "\\n");\n')
        file.write("  end\nendtask\n")

    # COMPILE AND RUN
    simulation = os.path.join(arguments.build, "scan_shift.vvp")
    compile_log = os.path.join(arguments.build, "compile.log")
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-I", arguments.build, "-o", simulation,
               bench, arguments.netlist,
               os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
               os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
               os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               models_path, os.path.join(cells, "sg13g2_udp.v")]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"the netlist does not compile with the kit's models, see {compile_log}")

    response_path = os.path.join(arguments.build, "response.txt")
    run_log = os.path.join(arguments.build, "run.log")
    if os.path.exists(response_path):
        os.remove(response_path)
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", simulation, f"+stimulus={stimulus_path}", f"+response={response_path}",
                                 f"+cycles={cycles}"], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(response_path):
        stop(f"the simulation did not finish, see {run_log}")

    # RESPONSE
    outputs = {chain: [] for chain in range(CHAINS)}
    states = {chain: {} for chain in range(CHAINS)}
    finished = False
    with open(response_path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "out":
                for chain in range(CHAINS):
                    outputs[chain].append(fields[1][CHAINS - 1 - chain])
            elif fields[0] == "flops":
                states[int(fields[1])][len(outputs[0]) - 1] = fields[2] if len(fields) > 2 else ""
            elif fields[0] == "end":
                finished = int(fields[1]) == cycles
    if not finished or len(outputs[0]) != cycles:
        stop(f"the simulation stopped early, see {run_log}")

    # JUDGEMENT
    failed = 0
    for chain in range(CHAINS):
        members = chains[chain]
        length = len(members)
        bits = inputs[chain]
        seen = outputs[chain]

        # A chain that opens with falling-edge flops shows one cycle less than its flop count.
        expected = length - (members[0][1] == "fall")

        problems = []
        first_one = next((cycle for cycle in range(flush_start, cycles) if seen[cycle] == "1"), None)
        if first_one is None:
            problems.append("no 1 of the flush came out")
        else:
            delay = first_one - flush_start
            if delay != expected:
                problems.append(f"length {delay} cycles, description {expected}")
            wrong = [cycle for cycle in range(delay, cycles) if seen[cycle] != str(bits[cycle - delay])]
            if wrong:
                problems.append(f"{len(wrong)} of {cycles - delay} bits wrong, first at cycle {wrong[0]}")
            absent = [name for name, _ in members if name not in flops]
            if absent:
                problems.append(f"{len(absent)} described flops not in the netlist, first {absent[0]}")
            if delay == expected and not absent:
                out_of_place = set()
                for snapshot in snapshots:
                    state = states[chain].get(snapshot, "")
                    if len(state) != length:
                        problems.append(f"flop states missing at cycle {snapshot}")
                        break
                    for position in range(length):
                        if state[position] != str(bits[snapshot - delay + length - 1 - position]):
                            out_of_place.add(position)
                if out_of_place:
                    first = min(out_of_place)
                    problems.append(f"{len(out_of_place)} flops out of the described order, first at position {first} ({members[first][0]})")

        if problems:
            failed += 1
            print(f"FAIL chain {chain}: {', '.join(problems)}")
        else:
            compared = cycles - expected
            print(f"PASS chain {chain}: {length} flops, length {expected} cycles, {compared} bits out in order, "
                  f"states at {SNAPSHOTS} cycles as described")

    if off_chain:
        print(f"FAIL {len(off_chain)} flops of the netlist are on no chain, first {off_chain[0]}")
    if failed or off_chain or missing:
        print(f"SCAN SHIFT FAIL: {failed} of {CHAINS} chains failed, {len(off_chain)} flops on no chain")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {len(flops)} flops, every flop on a chain")


if __name__ == "__main__":
    main()
