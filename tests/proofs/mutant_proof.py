#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Each proof names the mutated register's assignment, the condition around it, the registers that
# the wrapper relates by its own invariants, the input that stands for the module's clock gate,
# and the k-induction length. A survivor with a replacement changes the assignment in place, and
# a bad mutation with an assignment of its own removes or replaces that one.
PROOFS = {
    "segmenter": {
        "module": "ulbp_segmenter",
        "top": "segmenter_miter",
        "wrapper": "segmenter_miter.sv",
        "assignment": "word_count <= 8'(({1'b0, lifting_k} + 15'd63) >> 6);",
        "condition": "if (state == SEGMENT_PLAN) begin",
        "related": ["word_count", "word_last"],
        "bad": None,
        "enable": None,
        "depth": 4,
        "bad_depth": 12,
    },
    "engine": {
        "module": "ulbp_engine",
        "top": "engine_miter",
        "wrapper": "engine_miter.sv",
        "assignment": "locate_start_last <= request_fire ? end_last : start_last;",
        "condition": "if (running && !finishing && !resuming) begin",
        "related": ["locate_start_last", "locate_block", "locate_block_start", "locate_offset",
                    "locate_kept"],
        "bad": "locate_start_last <= end_last;",
        "enable": "clock_enable",
        "depth": 4,
        "bad_depth": 24,
    },
    "first_read": {
        "module": "ulbp_engine",
        "top": "engine_miter",
        "wrapper": "engine_miter.sv",
        "defines": ["RELATE_FIRST_READ"],
        "assignment": "first_read_armed <= 1'b0;",
        "condition": "if (!rst_n) begin",
        "replacement": "first_read_armed <= 1'b1;",
        "related": ["first_read_armed"],
        "bad_assignment": "first_read_armed <= preempting && !first_read_seen;",
        "bad": "first_read_armed <= !first_read_seen;",
        "enable": "clock_enable",
        "depth": 2,
        "bad_depth": 24,
    },
    "pass": {
        "module": "ulbp_uci_pass",
        "top": "pass_miter",
        "wrapper": "pass_miter.sv",
        "assignment": "remaining <= 17'd0;",
        "condition": "if (!rst_n) begin",
        "replacement": "remaining <= 17'd16;",
        "related": ["remaining"],
        "bad_assignment": "remaining <= symbol_length(init_symbol) - init_position;",
        "bad": None,
        "enable": None,
        "depth": 2,
        "bad_depth": 8,
    },
}

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}


def fail(message):
    print(f"proofs FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# Find the condition line directly around a line
def enclosing(lines, line_index):
    indent = len(lines[line_index]) - len(lines[line_index].lstrip())
    for index in range(line_index - 1, -1, -1):
        stripped = lines[index].lstrip()
        if stripped and len(lines[index]) - len(stripped) < indent:
            return stripped
    return None


# Move the assignment out of its condition (stuck at 1) or replace it, or for a bad mutation delete
# it (stuck at 0) or replace it
def mutate(text, proof, variant):
    lines = text.split("\n")
    own_bad = variant == "bad" and "bad_assignment" in proof
    target = proof["bad_assignment"] if own_bad else proof["assignment"]
    found = [index for index, line in enumerate(lines) if line.strip() == target]
    if len(found) > 1 and not own_bad:
        found = [index for index in found if enclosing(lines, index) == proof["condition"]]
    if len(found) != 1:
        fail(f"{proof['module']}: the assignment '{target}' occurs {len(found)} times")
    line_index = found[0]
    indent = len(lines[line_index]) - len(lines[line_index].lstrip())
    condition_index = None
    for index in range(line_index - 1, -1, -1):
        stripped = lines[index].lstrip()
        depth = len(lines[index]) - len(stripped)
        if stripped and depth < indent:
            if stripped == proof["condition"]:
                condition_index = index
            break
    if condition_index is None and not own_bad:
        fail(f"{proof['module']}: the assignment is not directly under '{proof['condition']}'")
    assignment = lines.pop(line_index)
    if variant == "survivor" and "replacement" in proof:
        lines.insert(line_index, " " * indent + proof["replacement"])
    elif variant == "survivor":
        condition_indent = len(lines[condition_index]) - len(lines[condition_index].lstrip())
        lines.insert(condition_index, " " * condition_indent + assignment.strip())
    elif proof["bad"] is not None:
        lines.insert(line_index, " " * indent + proof["bad"])
    text = "\n".join(lines)
    pattern = re.compile(r"^module\s+" + proof["module"] + r"\b", re.MULTILINE)
    text, count = pattern.subn(f"module {proof['module']}_mutant", text)
    if count != 1:
        fail(f"{proof['module']}: no module header found")
    return text


# Share the state of the two copies except the related registers
# Each mutant flop whose register has a twin in the original is removed, and its readers take the
# original's flop. An assertion checks in every cycle that the two next-state inputs agree, so
# the shared state is exactly what the two copies would hold. Identical logic then merges.
def share_state(netlist_in, netlist_out, top, related, enable=None):
    with open(netlist_in) as handle:
        netlist = json.load(handle)
    design = netlist["modules"][top]
    cells = design["cells"]
    names = design["netnames"]
    next_bit = max(bit for net in names.values() for bit in net["bits"] if isinstance(bit, int)) + 1
    for cell in cells.values():
        for bits in cell["connections"].values():
            next_bit = max([next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])

    # Clock the flops of both copies through the enable of their clock gate
    # A flop holds its value in a cycle in which the free enable is low, as behind a closed gate.
    if enable is not None:
        enable_bit = design["ports"][enable]["bits"][0]
        copy_bits = {bit for name, net in names.items() if name.startswith(("original.", "mutant."))
                     for bit in net["bits"] if isinstance(bit, int)}
        gated = {}
        for name, cell in cells.items():
            if cell["type"] == "$dff" and all(bit in copy_bits for bit in cell["connections"]["Q"]):
                width = len(cell["connections"]["Q"])
                held = list(range(next_bit, next_bit + width))
                next_bit += width
                gated[f"$gate${name}"] = {
                    "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": width}, "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                                    "S": [enable_bit], "Y": held}}
                cell["connections"]["D"] = held
        cells.update(gated)

    flop_d = {}
    flop_cell = {}
    for name, cell in cells.items():
        if cell["type"] in FLOP_TYPES:
            if cell["type"] != "$dff":
                fail(f"flop {name} of type {cell['type']} left after dffunmap")
            for position, bit in enumerate(cell["connections"]["Q"]):
                flop_d[bit] = cell["connections"]["D"][position]
                flop_cell[bit] = name
    twin = {}
    for name, net in names.items():
        if not name.startswith("mutant."):
            continue
        base = name[len("mutant."):]
        if base in related or base.split("[")[0] in related:
            continue
        original = names.get("original." + base)
        if original is None or len(original["bits"]) != len(net["bits"]):
            continue
        for mutant_bit, original_bit in zip(net["bits"], original["bits"]):
            if mutant_bit in flop_d and original_bit in flop_d and isinstance(mutant_bit, int):
                twin[mutant_bit] = original_bit

    # Keep only flops whose every bit has a twin
    shared_cells = {flop_cell[bit] for bit in twin}
    for name in list(shared_cells):
        if not all(bit in twin for bit in cells[name]["connections"]["Q"]):
            shared_cells.discard(name)
    twin = {bit: other for bit, other in twin.items() if flop_cell[bit] in shared_cells}

    # Check that only the related registers keep flops of their own
    for name, net in names.items():
        if name.startswith("mutant.") and name[len("mutant."):].split("[")[0] not in related:
            alone = {flop_cell[bit] for bit in net["bits"] if bit in flop_cell} - shared_cells
            if alone:
                fail(f"mutant register {name} has no twin in the original")

    # Compare the next-state inputs, then remove the mutant flops
    checks = {}
    for name in sorted(shared_cells):
        cell = cells[name]
        mutant_d = cell["connections"]["D"]
        original_d = [flop_d[twin[bit]] for bit in cell["connections"]["Q"]]
        width = len(mutant_d)
        checks[f"$share$eq${name}"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": original_d, "B": mutant_d, "Y": [next_bit]}}
        register = name.replace("$driver$", "").replace("mutant.", "", 1)
        checks[f"$share$assert${name}"] = {
            "hide_name": 1, "type": "$assert", "parameters": {},
            "attributes": {"src": f"next state of {register}"},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [next_bit], "EN": ["1"]}}
        next_bit += 1
        del cells[name]
    cells.update(checks)

    # Let every reader of a removed flop read its twin
    def rewire(bits):
        return [twin.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
    for cell in cells.values():
        cell["connections"] = {port: rewire(bits) for port, bits in cell["connections"].items()}
    for net in names.values():
        net["bits"] = rewire(net["bits"])
    for port in design["ports"].values():
        port["bits"] = rewire(port["bits"])
    with open(netlist_out, "w") as handle:
        json.dump(netlist, handle)
    return len(shared_cells)


# Check that every macro's read data is a free value in the miter
# read_slang drives an undriven variable with a constant x, which a later setundef would make 0.
def check_free_reads(netlist_path, top, label):
    with open(netlist_path) as handle:
        design = json.load(handle)["modules"][top]
    free_bits = set()
    for cell in design["cells"].values():
        if cell["type"] == "$anyseq":
            free_bits.update(bit for bit in cell["connections"]["Y"] if isinstance(bit, int))
    reads = [name for name in design["netnames"] if name.endswith(".read_value")]
    for name in reads:
        if not all(bit in free_bits for bit in design["netnames"][name]["bits"]):
            fail(f"{label}: {name} is not free in every cycle")
    print(f"[{label}] {len(reads)} macro read values free in every cycle", flush=True)


# Check that every state number in the wrapper matches the module's enumeration
# The Yosys slang frontend cannot read an enumeration member through a hierarchical name, so the
# wrapper numbers the states itself, and a state added to the module would shift them silently.
def check_state_numbers(rtl_text, wrapper_text, label):
    members = {}
    for body in re.findall(r"typedef\s+enum\s+logic\s*\[[^\]]*\]\s*\{([^}]*)\}", rtl_text):
        for position, member in enumerate(item.strip() for item in body.split(",")):
            if "=" in member:
                fail(f"{label}: enumeration member '{member}' has a value of its own")
            members[member] = position
    numbered = re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'d(\d+)\s*;", wrapper_text)
    for state, number in numbered:
        if state not in members:
            fail(f"{label}: wrapper state {state} is not in the module's enumerations")
        if int(number) != members[state]:
            fail(f"{label}: wrapper numbers {state} as {number}, the module as {members[state]}")
    print(f"[{label}] {len(numbered)} wrapper state numbers match the module", flush=True)


def run_proof(name, variant, rtl, build_root, timeout):
    proof = PROOFS[name]
    build = os.path.join(build_root, f"{name}_{variant}")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    label = f"{name} {variant}"
    print(f"[{label}] building in {build}", flush=True)

    # Copy the RTL and write the mutated module beside it
    sources = []
    for file in sorted(os.listdir(rtl)):
        if file.endswith(".sv") and file != "ulbp.sv":
            shutil.copy(os.path.join(rtl, file), build)
            sources.append(file)
    sources.remove("ulbp_pkg.sv")
    sources.insert(0, "ulbp_pkg.sv")
    sources = [file for file in sources if not file.startswith("ulbp_clock_gate")]
    shutil.copy(os.path.join(HERE, "proof_macros.sv"), build)
    shutil.copy(os.path.join(HERE, proof["wrapper"]), build)
    with open(os.path.join(rtl, proof["module"] + ".sv")) as handle:
        original = handle.read()
    with open(os.path.join(HERE, proof["wrapper"])) as handle:
        check_state_numbers(original, handle.read(), label)
    mutant_file = f"{proof['module']}_mutant.sv"
    with open(os.path.join(build, mutant_file), "w") as handle:
        handle.write(mutate(original, proof, variant))
    subprocess.run(["diff", "-u", f"{proof['module']}.sv", mutant_file], cwd=build,
                   stdout=open(os.path.join(build, "mutation.diff"), "w"))
    bad_target = proof.get("bad_assignment", proof["assignment"])
    if variant == "survivor" and "replacement" in proof:
        print(f"[{label}] mutation: '{proof['assignment']}' under '{proof['condition']}' replaced by "
              f"'{proof['replacement']}'", flush=True)
    elif variant == "survivor":
        print(f"[{label}] mutation: '{proof['assignment']}' moved out of '{proof['condition']}'", flush=True)
    elif proof["bad"] is None:
        print(f"[{label}] bad mutation: '{bad_target}' removed", flush=True)
    else:
        print(f"[{label}] bad mutation: '{bad_target}' replaced by '{proof['bad']}'", flush=True)

    # Flatten the miter and share the state that the mutation leaves alone
    files = sources + ["proof_macros.sv", mutant_file, proof["wrapper"]]
    with open(os.path.join(build, "miter.ys"), "w") as handle:
        search = " -D DIFFERENCE_SEARCH" if variant == "bad" else ""
        search += "".join(f" -D {define}" for define in proof.get("defines", []))
        handle.write(f"read_slang --top {proof['top']}{search} " + " ".join(files) + "\n")
        handle.write("setundef -anyseq w:*.read_value %ci1\n")
        handle.write("proc\nflatten\nmemory_collect\nmemory_map\nopt_clean\n")
        handle.write("setundef -zero -undriven\nsetundef -zero\n")
        handle.write("dffunmap\nchformal -lower\n")
        handle.write("write_json miter.json\n")
    if run(["yosys", "-q", "-s", "miter.ys"], build, os.path.join(build, "miter.log")) != 0:
        fail(f"{label}: yosys could not build the miter, see {build}/miter.log")
    check_free_reads(os.path.join(build, "miter.json"), proof["top"], label)
    shared = share_state(os.path.join(build, "miter.json"), os.path.join(build, "shared.json"),
                         proof["top"], proof["related"], proof["enable"])
    print(f"[{label}] {shared} flops shared, related: {', '.join(proof['related'])}", flush=True)

    # Prove by k-induction, or search a bad mutant for its difference from reset
    mode = "prove" if variant == "survivor" else "bmc"
    depth = proof["depth"] if variant == "survivor" else proof["bad_depth"]
    with open(os.path.join(build, "proof.sby"), "w") as handle:
        handle.write(f"[options]\nmode {mode}\n")
        handle.write(f"depth {depth}\ntimeout {timeout}\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\nread_json shared.json\nopt\n")
        handle.write(f"prep -top {proof['top']}\n\n")
        handle.write("[files]\n")
        handle.write(os.path.join(build, "shared.json") + "\n")
    print(f"[{label}] sby {mode}, smtbmc yices, " + (f"induction length {depth}" if mode == "prove"
          else f"depth {depth}"), flush=True)
    start = time.time()
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=build, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    summary = []
    try:
        for line in process.stdout:
            line = line.rstrip()
            if re.search(r"Checking assertions in step|Trying induction in step|failed|summary|DONE"
                         r"|Assert failed|ERROR|Status", line):
                print(f"[{label}] {line.split('] ', 1)[-1]}", flush=True)
            if "summary:" in line or "DONE" in line:
                summary.append(line)
            if time.time() - start > timeout + 60:
                os.killpg(process.pid, signal.SIGKILL)
                print(f"[{label}] time-out after {timeout} s", flush=True)
                return "TIMEOUT", time.time() - start
        process.wait()
    except KeyboardInterrupt:
        os.killpg(process.pid, signal.SIGKILL)
        raise
    elapsed = time.time() - start
    done = [line for line in summary if "DONE (" in line]
    status = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "ERROR"
    if status == "PASS" and not any("successful proof by k-induction" in line for line in summary):
        status = "UNDECIDED"
    if status == "FAIL" and not any(re.search(r"counterexample trace( \[basecase\])?:", line) for line in summary):
        status = "UNDECIDED"
    return status, elapsed


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equivalent, and fail on a bad mutation")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--variant", choices=["survivor", "bad", "both"], default="both")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS))
    arguments = parser.parse_args()

    # Check the tools
    for tool in ["yosys", "sby", "yosys-smtbmc", "yices-smt2"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    variants = ["survivor", "bad"] if arguments.variant == "both" else [arguments.variant]
    expected = {"survivor": "PASS", "bad": "FAIL"}
    results = []
    for name in arguments.proofs:
        if name not in PROOFS:
            fail(f"no proof named {name}")
        for variant in variants:
            status, elapsed = run_proof(name, variant, os.path.abspath(arguments.rtl),
                                        os.path.abspath(arguments.build), arguments.timeout)
            results.append((name, variant, status, elapsed, status == expected[variant]))

    # Report each run against its expected outcome
    print("proof      mutation  result     expected  time (s)")
    for name, variant, status, elapsed, good in results:
        print(f"{name:10} {variant:9} {status:10} {expected[variant]:9} {elapsed:8.0f}")
    if not all(good for *_, good in results):
        fail("a run did not give its expected result")
    print("proofs PASS")


if __name__ == "__main__":
    main()
