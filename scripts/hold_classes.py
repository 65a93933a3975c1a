#!/usr/bin/env python3
"""Hold buffers of a netlist by the class of path that each one serves."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?df|edf|sedf)")
# Port buffers and repair buffers ahead of a hold chain belong to the path.
BUFFER = re.compile(r"sky130_fd_sc_hd__((clk)?buf|bufbuf|dlygate|dlymetal)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    inputs, outputs = set(), set()
    for kind, names in re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            (inputs if kind == "input" else outputs).add(name.strip())
    masters, drivers, loads = {}, {}, collections.defaultdict(list)
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            net = re.sub(r"\s+", "", net)
            if not net:
                continue
            if master.startswith("sky130_sram"):
                is_output = pin.startswith("dout")
            else:
                is_output = pin in OUTPUT_PINS
            if is_output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return inputs, outputs, masters, drivers, loads


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def classify(path):
    inputs, outputs, masters, drivers, loads = read_netlist(path)
    out_nets = collections.defaultdict(list)
    for net, (inst, _) in drivers.items():
        out_nets[inst].append(net)
    in_nets = collections.defaultdict(dict)
    for net, pins in loads.items():
        for inst, pin in pins:
            in_nets[inst][pin] = net
    is_hold = lambda inst: re.fullmatch(r"hold\d+", inst) is not None
    classes = collections.Counter()
    for inst in masters:
        if not is_hold(inst):
            continue
        head = inst
        while True:
            driver = drivers.get(in_nets[head]["A"])
            if driver and (is_hold(driver[0]) or BUFFER.match(masters[driver[0]])):
                head = driver[0]
                continue
            from_port = driver is None and port_base(in_nets[head]["A"]) in inputs
            from_sram = driver is not None and masters[driver[0]].startswith("sky130_sram")
            break
        kinds = set(["input port"] if from_port else ["SRAM output"] if from_sram else [])
        frontier = [inst]
        seen = {inst}
        while frontier:
            current = frontier.pop()
            for net in out_nets[current]:
                if port_base(net) in outputs:
                    kinds.add("output port")
                for load, pin in loads.get(net, []):
                    if is_hold(load) or (BUFFER.match(masters[load]) and load not in seen):
                        seen.add(load)
                        frontier.append(load)
                    elif masters[load].startswith("sky130_sram"):
                        kinds.add("SRAM input")
                    elif pin == "SCD":
                        kinds.add("scan shift")
                    elif pin in ("RESET_B", "SET_B"):
                        kinds.add("reset")
                    elif pin == "GATE":
                        kinds.add("clock gate enable")
                    elif REGISTER.match(masters[load]):
                        kinds.add("register" if from_port or from_sram else "register to register")
                    else:
                        kinds.add("other logic")
        classes[" + ".join(sorted(kinds)) or "no load"] += 1
    return classes


def chain_inputs(path):
    """Hold buffers between each chain input (chN_so) and its registers."""
    inputs, outputs, masters, drivers, loads = read_netlist(path)
    is_hold = lambda inst: re.fullmatch(r"hold\d+", inst) is not None
    out_net = {inst: net for net, (inst, _) in drivers.items()}
    counts = {}
    for net in loads:
        if not re.fullmatch(r"ch\d+_so\[\d+\]", net) or port_base(net) not in inputs:
            continue
        count = 0
        frontier = [net]
        while frontier:
            for load, pin in loads.get(frontier.pop(), []):
                if is_hold(load) or BUFFER.match(masters[load]):
                    count += is_hold(load)
                    if load in out_net:
                        frontier.append(out_net[load])
        counts[net] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    classes = classify(args.netlist)
    if not classes:
        print(f"no hold buffers found in {args.netlist}", file=sys.stderr)
        sys.exit(1)
    print(f"{'buffers':>8}  path class")
    for name, count in classes.most_common():
        print(f"{count:8d}  {name}")
    print(f"{sum(classes.values()):8d}  all")
    counts = chain_inputs(args.netlist)
    if not counts:
        print(f"no chain inputs found in {args.netlist}", file=sys.stderr)
        sys.exit(1)
    spread = collections.Counter(min(count, 3) for count in counts.values())
    print(f"chain inputs {len(counts)}, hold buffers on their paths {sum(counts.values())} "
          f"({sum(counts.values()) / len(counts):.2f} an input); inputs with 0, 1, 2 and 3 or more: "
          + ", ".join(str(spread[n]) for n in range(4)))


if __name__ == "__main__":
    main()
