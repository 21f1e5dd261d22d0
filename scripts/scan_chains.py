#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_\w+$")
CHAIN_LINE = re.compile(r"^Scan chain (\d+): clock (\S+), (\d+) flops, from (\S+) to (\S+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.flops = {}
        self.clock_gates = {}
        self.cells = []
        self.instances = []
        self.assigns = []


class Netlist:
    """Structural Verilog as the layout tool writes it, reduced to what a scan chain passes."""

    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"^\s*`.*$", "", handle.read(), flags=re.M)
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            end = tokens.index(";", position) if token not in ("endmodule",) else position
            statement = tokens[position:end + 1]
            position = end + 1
            if token == "module":
                module = Module(statement[1])
                self.modules[module.name] = module
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire"):
                self.declare(module, statement)
            elif token == "assign":
                equals = statement.index("=")
                module.assigns.append((self.bits(module, statement[1:equals]),
                                       self.bits(module, statement[equals + 1:-1])))
            else:
                self.instance(module, statement)

    @staticmethod
    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, module, statement):
        words = statement[1:-1]
        msb = lsb = None
        if words and words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = self.name_of(word)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if statement[0] != "wire":
                module.directions[name] = statement[0]

    def bits(self, module, tokens):
        """Bit nets of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            depth = 0
            start = 1
            for index in range(1, len(tokens)):
                if tokens[index] == "{":
                    depth += 1
                elif tokens[index] == "}":
                    if depth == 0:
                        result += self.bits(module, tokens[start:index])
                        break
                    depth -= 1
                elif tokens[index] == "," and depth == 0:
                    result += self.bits(module, tokens[start:index])
                    start = index + 1
            return result
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]))[2:]
            return ["'" + digit for digit in digits.zfill(int(size))[-int(size):]]
        name = self.name_of(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            return ["%s[%s]" % (name, tokens[2])]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def instance(self, module, statement):
        kind = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = self.name_of(statement[position])
        pins = {}
        position += 2
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            index = start
            while not (statement[index] == ")" and depth == 0):
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
            pins[pin] = self.bits(module, statement[start:index])
            position = index + 1
            if statement[position] == ",":
                position += 1
        if SCAN_FLOP.match(kind):
            module.flops[name] = pins
        elif CLOCK_GATE.match(kind):
            module.clock_gates[name] = pins.get("SE", [])
        elif BUFFER.match(kind) or INVERTER.match(kind):
            module.cells.append((name, 1 if INVERTER.match(kind) else 0, pins.get("A", []), pins.get("Y", [])))
        elif not KIT_CELL.match(kind):
            module.instances.append((kind, name, pins))


class Tracer:
    """Follows scan chains from scan_in[k] through buffers, inverters, scan flops (SI to QN) and the scan
    ports of partition instances to the output port that ends them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.memo = {}
        self.crossings = {}
        self.drivers = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = defaultdict(list)
        for name, pins in module.flops.items():
            for net in pins.get("SI", []):
                loads[net].append(("flop", name, pins.get("QN", [None])[0]))
        for name, inverting, inputs, outputs in module.cells:
            if inputs and outputs:
                loads[inputs[0]].append(("cell", inverting, outputs[0]))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads[source].append(("cell", 0, target))
        for kind, name, pins in module.instances:
            child = self.netlist.modules.get(kind)
            if child is None:
                continue
            for pin, nets in pins.items():
                if not pin.startswith("scan_in"):
                    continue
                high, low = child.ranges.get(pin, (0, 0))
                step = -1 if high >= low else 1
                port_bits = ["%s[%d]" % (pin, index) for index in range(high, low + step, step)] \
                    if pin in child.ranges else [pin]
                for net, port_bit in zip(nets, port_bits):
                    loads[net].append(("partition", name, kind, port_bit, pins))
        self.loads[module.name] = loads
        return loads

    def source(self, module, net):
        """The net that drives a net through buffers and inverters, and the inversions on the way."""
        if module.name not in self.drivers:
            drivers = {}
            for _, inverting, inputs, outputs in module.cells:
                if inputs and outputs:
                    drivers[outputs[0]] = (inputs[0], inverting)
            for left, right in module.assigns:
                for target, origin in zip(left, right):
                    drivers[target] = (origin, 0)
            self.drivers[module.name] = drivers
        drivers = self.drivers[module.name]
        inversions = 0
        for _ in range(len(drivers) + 1):
            if net not in drivers:
                break
            net, inverting = drivers[net]
            inversions += inverting
        return net, inversions % 2

    def next_stops(self, module, net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        loads = self.index(module)
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out") and module.directions.get(current.split("[")[0]) == "output":
                stops.append(("port", current, inversions))
            for load in loads.get(current, []):
                if load[0] == "cell":
                    pending.append((load[2], inversions + load[1]))
                else:
                    stops.append(load + (inversions,))
        return stops

    def trace(self, module, start_net):
        """Returns flop names in order, the inversions, the port that ends the chain and a fault or None."""
        key = (module.name, start_net)
        if key in self.memo:
            return self.memo[key]
        flops = []
        inversions = 0
        net = start_net
        visited = set()
        result = None
        while result is None:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                fault = "ends nowhere" if not stops else "forks to %d scan inputs" % len(stops)
                result = (flops, inversions, None, "%s after %d flops (net %s)" % (fault, len(flops), net))
                break
            stop = stops[0]
            inversions += stop[-1]
            if stop[0] == "port":
                result = (flops, inversions, stop[1], None)
            elif stop[0] == "flop":
                name, output = stop[1], stop[2]
                if name in visited:
                    result = (flops, inversions, None, "loops back to %s" % name)
                    break
                visited.add(name)
                flops.append(name)
                inversions += 1
                if output is None:
                    result = (flops, inversions, None, "%s has no QN net" % name)
                net = output
            else:
                _, instance, kind, port_bit, pins, _ = stop
                child_flops, child_inversions, child_end, fault = self.trace(self.netlist.modules[kind], port_bit)
                self.crossings.setdefault(key, []).append((instance, kind, port_bit))
                flops += ["%s/%s" % (instance, flop) for flop in child_flops]
                inversions += child_inversions
                if fault:
                    result = (flops, inversions, None, "in %s: %s" % (instance, fault))
                    break
                base, _, index = child_end.partition("[")
                child = self.netlist.modules[kind]
                high, low = child.ranges.get(base, (0, 0))
                nets = pins.get(base, [])
                offset = high - int(index.rstrip("]")) if index else 0
                if offset >= len(nets):
                    result = (flops, inversions, None, "%s.%s is not connected" % (instance, child_end))
                    break
                net = nets[offset]
        self.memo[key] = result
        return result


def read_logs(specifications):
    """Chains that the stitching printed, by module: index to (flops, first, last)."""
    logged = {}
    for specification in specifications:
        module, _, path = specification.partition("=")
        chains = {}
        with open(path) as log:
            for line in log:
                match = CHAIN_LINE.match(line)
                if match:
                    chains[int(match.group(1))] = (int(match.group(3)), match.group(4).replace("\\", ""),
                                                   match.group(5).replace("\\", ""))
        logged[module] = chains
    return logged


def compare_with_log(module, tracer, logged):
    """Each stitched chain of a module, traced on its own, against the stitching's own lines."""
    faults = []
    for index, (count, first, last) in sorted(logged.items()):
        port = "scan_in[%d]" % index
        flops, _, end, fault = tracer.trace(module, port)
        own = [flop for flop in flops if "/" not in flop]
        text = None
        if fault:
            text = fault
        elif len(own) != count:
            text = "%d flops traced, %d in the log" % (len(own), count)
        elif own and (own[0] != first or own[-1] != last):
            text = "runs from %s to %s, the log names %s to %s" % (own[0], own[-1], first, last)
        elif end != "scan_out[%d]" % index:
            text = "ends at %s" % end
        if text:
            faults.append((module.name, port, "%s chain %d: %s" % (module.name, index, text)))
    return faults


def trace_command(arguments):
    netlist = Netlist()
    for path in arguments.netlist:
        netlist.read(path)
    if arguments.top not in netlist.modules:
        print("ERROR: module %s is in none of the netlists" % arguments.top)
        return 2
    top = netlist.modules[arguments.top]
    tracer = Tracer(netlist)
    high, low = top.ranges.get("scan_in", (0, 0))
    chains = []
    for index in range(min(high, low), max(high, low) + 1):
        flops, inversions, end, fault = tracer.trace(top, "scan_in[%d]" % index)
        if end is not None and end != "scan_out[%d]" % index:
            fault = "ends at %s" % end
        crossings = tracer.crossings.get((top.name, "scan_in[%d]" % index), [])
        chains.append({"index": index, "flops": len(flops), "inverting": inversions % 2,
                       "through": [instance for instance, _, _ in crossings],
                       "starts": [[top.name, "scan_in[%d]" % index]] + [[kind, bit] for _, kind, bit in crossings],
                       "fault": fault, "log_faults": []})

    # FLOPS ON NO CHAIN
    # Every scan flop of every module that the top reaches must be on exactly one chain.
    on_chain = defaultdict(int)
    for (module_name, _), (flops, _, _, _) in tracer.memo.items():
        for flop in flops:
            if "/" not in flop:
                on_chain[(module_name, flop)] += 1
    faults = []
    for module_name in sorted({name for name, _ in tracer.memo}):
        module = netlist.modules[module_name]
        missing = [flop for flop in module.flops if on_chain[(module_name, flop)] == 0]
        doubled = [flop for flop in module.flops if on_chain[(module_name, flop)] > 1]
        if missing:
            faults.append("%s: %d scan flops on no chain, such as %s" % (module_name, len(missing), missing[0]))
        if doubled:
            faults.append("%s: %d scan flops on two chains, such as %s" % (module_name, len(doubled), doubled[0]))

    # SHIFT ENABLE
    # A clock gate passes the clock in shift only if its test enable is scan_en, and a partition shifts only
    # if its scan_en and test_mode come from the ports of the same name.
    for module_name in sorted({name for name, _ in tracer.memo}):
        module = netlist.modules[module_name]
        wrong = [gate for gate, nets in module.clock_gates.items()
                 if not nets or tracer.source(module, nets[0]) != ("scan_en", 0)]
        print("%s: %d scan flops, %d clock gates" % (module_name, len(module.flops), len(module.clock_gates)))
        if wrong:
            faults.append("%s: %d of %d clock gates take their test enable from elsewhere than scan_en, such as %s" % (
                module_name, len(wrong), len(module.clock_gates), wrong[0]))
        for kind, instance, pins in module.instances:
            if kind not in netlist.modules:
                continue
            for port in ("scan_en", "test_mode"):
                nets = pins.get(port, [])
                if not nets or tracer.source(module, nets[0]) != (port, 0):
                    faults.append("%s: %s.%s is not driven from the port %s" % (module_name, instance, port, port))

    # STITCHING LOG
    # A difference from the log counts against every chain of the level that passes the logged chain.
    logged = read_logs(arguments.log)
    for module_name, chains_logged in logged.items():
        if module_name not in netlist.modules:
            faults.append("%s: no such module in the netlists" % module_name)
            continue
        if not chains_logged:
            faults.append("%s: the log has no scan chain lines" % module_name)
        for logged_module, port, text in compare_with_log(netlist.modules[module_name], tracer, chains_logged):
            owners = [chain for chain in chains if [logged_module, port] in chain["starts"]]
            for chain in owners:
                chain["log_faults"].append(text)
            if not owners:
                faults.append(text)

    # EXPECTED LENGTHS
    # The testbench expects each chain as long as the logs of its levels say, so a chain that the netlist
    # shortens or lengthens fails in simulation too. Levels without a log count as traced.
    for chain in chains:
        expected = 0
        for module_name, port in chain["starts"]:
            flops = tracer.memo[(module_name, port)][0]
            own = sum(1 for flop in flops if "/" not in flop)
            index = int(port.split("[")[1].rstrip("]"))
            expected += logged.get(module_name, {}).get(index, (own,))[0]
        chain["expected"] = expected
        chain["expected_inverting"] = (chain["inverting"] + expected - chain["flops"]) % 2

    with open(arguments.chains, "w") as handle:
        for chain in chains:
            length = -1 if chain["fault"] else chain["expected"]
            handle.write("%d %d %d\n" % (chain["index"], length, chain["expected_inverting"]))
    with open(arguments.report, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains, "faults": faults}, handle, indent=1)

    for chain in chains:
        print("chain %2d: %5d flops, %s%s" % (
            chain["index"], chain["flops"], "inverting" if chain["inverting"] else "not inverting",
            ", through " + " ".join(chain["through"]) if chain["through"] else ""),
            " ".join((["TRACE FAULT: " + chain["fault"]] if chain["fault"] else []) +
                     ["LOG DIFFERS: " + text for text in chain["log_faults"]]))
    for fault in faults:
        print("TRACE FAULT:", fault)
    print("%d chains traced, %d flops on them" % (len(chains), sum(chain["flops"] for chain in chains)))
    return 0


def report_command(arguments):
    with open(arguments.report) as handle:
        traced = json.load(handle)
    simulated = {}
    finished = False
    with open(arguments.simulation) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["CHAIN"]:
                values = dict(zip(fields[2::2], fields[3::2]))
                simulated[int(fields[1])] = {key: int(value) for key, value in values.items()}
            elif line.startswith("SCAN FLUSH DONE"):
                finished = True
    if not finished:
        print("ERROR: the simulation did not finish (%s)" % arguments.simulation)
        return 2

    failed = 0
    print("%-5s %-8s %7s %7s %-10s %8s %8s %9s %8s  %s" % (
        "chain", "through", "traced", "logged", "polarity", "arrival", "bits", "mismatch", "unknown", "result"))
    for chain in traced["chains"]:
        result = simulated.get(chain["index"])
        reasons = []
        if chain["fault"]:
            reasons.append("trace: " + chain["fault"])
        reasons += ["log: " + text for text in chain["log_faults"]]
        if result is None:
            reasons.append("not simulated")
            result = {"arrival": -1, "compared": 0, "mismatches": 0, "unknown": 0}
        else:
            if result["arrival"] < 0:
                reasons.append("no known bit out")
            elif result["arrival"] != chain["expected"]:
                reasons.append("first bit out after %d cycles, %d expected" % (result["arrival"], chain["expected"]))
            if result["compared"] == 0 or result["mismatches"] or result["unknown"]:
                reasons.append("%d of %d bits wrong, %d unknown" % (
                    result["mismatches"], result["compared"], result["unknown"]))
        verdict = "FAIL (%s)" % "; ".join(reasons) if reasons else "PASS"
        failed += bool(reasons)
        print("%-5d %-8s %7d %7d %-10s %8d %8d %9d %8d  %s" % (
            chain["index"], ",".join(chain["through"]) or "-", chain["flops"], chain["expected"],
            "inverted" if chain["expected_inverting"] else "same", result["arrival"], result["compared"],
            result["mismatches"], result["unknown"], verdict))
    for fault in traced["faults"]:
        print("FAIL:", fault)
    failed += len(traced["faults"])
    total = sum(chain["flops"] for chain in traced["chains"])
    print("SCAN FLUSH %s: %s, %d chains, %d flops on them, %d failures" % (
        "FAIL" if failed else "PASS", traced["top"], len(traced["chains"]), total, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Traces scan chains in a netlist and judges a shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace every chain of a level and compare with the stitching log")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True, help="netlist file, top and partitions")
    trace.add_argument("--log", action="append", default=[], metavar="MODULE=FILE",
                       help="layout log with the stitching's 'Scan chain' lines for that module")
    trace.add_argument("--chains", required=True, help="chain table for the testbench (index length inverting)")
    trace.add_argument("--report", required=True, help="trace results, read by the report command")
    report = commands.add_parser("report", help="combine the trace and the simulation into one verdict")
    report.add_argument("--report", required=True)
    report.add_argument("--simulation", required=True, help="simulation log")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return report_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
