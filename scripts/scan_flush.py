"""Scan flush of a level's gate netlist: trace every chain, then shift a pattern through all of them."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one netlist: loads and driver of every net bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        self.outputs = set()
        for name, kind in module.ports.items():
            for bit in gate_netlist.port_bits(module, name):
                if kind == "input":
                    self.driver[bit] = ("PORT", bit)
                elif name == "scan_out":
                    self.outputs.add(bit)
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, bits in pins.items():
                if block is not None:
                    outward = block.module.ports.get(pin) == "output"
                    width = gate_netlist.port_bits(block.module, pin)
                    if len(width) != len(bits):
                        raise ChainError("%s.%s has %d bits, the block %d" % (name, pin, len(bits), len(width)))
                    names = width
                else:
                    outward = pin in OUTPUTS
                    names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    if outward:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("PORT", left))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[0]

    def next_stage(self, net):
        """The one chain element that a net reaches through buffers and inverters, with the inversions."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("out", current, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("out", pin, inversions))
                    continue
                cell = self.cell(instance)
                if cell in self.blocks:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), inversions))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", instance, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        queue.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        if len(found) > 1:
            raise ChainError("net %s reaches %d chain elements: %s" % (net, len(found), [f[1] for f in found[:4]]))
        return found[0] if found else None

    def clock_source(self, net, depth=0):
        """The port that a clock net comes from, through buffers, inverters and clock gates."""
        while depth < 64:
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PORT":
                return pin
            cell = self.cell(instance)
            if cell in self.blocks:
                return None
            source = None
            for name in ("CLK", "A"):
                source = self.pin_net(instance, name)
                if source is not None:
                    break
            if source is None:
                return None
            net = source
            depth += 1
        return None


def trace(level, index, block_chains):
    """Length, inversions and clock of chain index, from scan_in[index] to scan_out[index]."""
    start = "scan_in[%d]" % index if "scan_in" in level.module.widths else "scan_in"
    net = start
    length = 0
    inversions = 0
    clocks = set()
    flops = []
    for _ in range(200000):
        stage = level.next_stage(net)
        if stage is None:
            last = flops[-1] if flops else start
            raise ChainError("%s chain %d stops after %d flops, at %s: scan_out[%d] is not reached" % (
                level.module.name, index, length, last, index))
        kind, where, passed = stage
        inversions += passed
        if kind == "out":
            if where != "scan_out[%d]" % index:
                raise ChainError("%s chain %d from scan_in[%d] comes out at %s" % (level.module.name, index, index, where))
            return {"index": index, "length": length, "invert": inversions % 2, "clocks": sorted(clocks), "flops": flops}
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append(where)
            clock = level.clock_source(level.pin_net(where, "CLK"))
            clocks.add(clock or "unknown")
            net = level.pin_net(where, "QN")
            if net is None:
                raise ChainError("chain %d: %s has no QN net" % (index, where))
            continue
        instance, pin = where
        inner = block_chains[level.cell(instance)][int(pin[pin.index("[") + 1:-1])]
        length += inner["length"]
        inversions += inner["invert"]
        flops.append("%s/(%d flops)" % (instance, inner["length"]))
        block_pins = level.module.instances[instance][1]
        for clock in inner["clocks"]:
            clocks.add(level.clock_source(block_pins[clock][0]) or "unknown")
        net = dict(zip(gate_netlist.port_bits(level.blocks[level.cell(instance)].module, "scan_out"),
                       block_pins["scan_out"]))[pin.replace("scan_in", "scan_out")]
    raise ChainError("chain %d does not end" % index)


def trace_level(path, blocks, block_chains):
    level = Level(gate_netlist.read(path), blocks)
    count = len(gate_netlist.port_bits(level.module, "scan_in"))
    chains = [trace(level, index, block_chains) for index in range(count)]
    chained = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(name for name, (cell, _) in level.module.instances.items()
                   if SCAN_FLOP.match(cell) and name not in chained)
    return level, chains, loose


def simulation_copy(level, path, target):
    """A copy of the netlist in which no instance shares its name with a net, which the simulator refuses."""
    nets = {bit.split("[")[0] for _, pins in level.module.instances.values() for bits in pins.values() for bit in bits}
    clashes = {name for name in level.module.instances if name in nets}
    with open(path) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split(None, 2)
            if len(words) == 3 and words[1] in clashes and words[2].startswith("("):
                line = line.replace(" %s " % words[1], " %s_cell " % words[1], 1)
            writer.write(line)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a hardened block inside the level and its netlist")
    parser.add_argument("--bench", required=True, help="bench top of the level")
    parser.add_argument("--sources", nargs="+", required=True, help="bench files and cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Chains of the hardened blocks first, then of the level
    blocks = {}
    block_chains = {}
    try:
        for module, path in arguments.block:
            level, chains, loose = trace_level(path, {}, {})
            if level.module.name != module:
                raise ChainError("%s holds %s, not %s" % (path, level.module.name, module))
            blocks[module] = level
            block_chains[module] = chains
            for chain in chains:
                print("%s chain %d: %d flops, %s, %s" % (module, chain["index"], chain["length"],
                      "inverting" if chain["invert"] else "non-inverting", "/".join(chain["clocks"])))
        level, chains, loose = trace_level(arguments.netlist, blocks, block_chains)
    except (ChainError, gate_netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL scan_flush %s: %s" % (arguments.level, error))
        return 1
    for chain in chains:
        print("%s chain %d: %d flops, %s, %s" % (arguments.level, chain["index"], chain["length"],
              "inverting" if chain["invert"] else "non-inverting", "/".join(chain["clocks"])))
    with open(os.path.join(arguments.out, "chains.json"), "w") as writer:
        json.dump([{key: chain[key] for key in ("index", "length", "invert", "clocks")} for chain in chains], writer, indent=1)
    faults = []
    # Spare flops stay off the chains until an ECO puts them to use
    spares = [name for name in loose if name.startswith("spare_")]
    loose = [name for name in loose if not name.startswith("spare_")]
    print("%s: %d spare scan flops in no chain" % (arguments.level, len(spares)))
    if loose:
        faults.append("%d scan flops in no chain, first %s" % (len(loose), loose[0]))
    for chain in chains:
        if len(chain["clocks"]) != 1 or "unknown" in chain["clocks"]:
            faults.append("chain %d runs on clocks %s" % (chain["index"], chain["clocks"]))

    # Shift simulation
    binary = os.path.join(arguments.out, "obj", "flush")
    build = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", arguments.bench, "--Mdir", os.path.join(arguments.out, "obj"), "-o", "flush"]
    copies = [simulation_copy(blocks[module], path, os.path.join(arguments.out, "%s_sim.v" % module))
              for module, path in arguments.block]
    copies.append(simulation_copy(level, arguments.netlist, os.path.join(arguments.out, "%s_sim.v" % arguments.level)))
    build += arguments.sources + copies
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("FAIL scan_flush %s: the simulation did not build (%s)" % (arguments.level, log.name))
            return 1
    run = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed, "+seed=%d" % arguments.seed]
    for chain in chains:
        run += ["+length%d=%d" % (chain["index"], chain["length"]), "+invert%d=%d" % (chain["index"], chain["invert"])]
    result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(arguments.out, "flush.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    flushed = 0
    reported = 0
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+): (\d+) bits compared, (\d+) wrong", line)
        if match:
            print(line)
            reported += 1
            if int(match.group(3)) or int(match.group(2)) == 0:
                faults.append(line)
            else:
                flushed += 1
    if reported != len(chains):
        faults.append("the simulation reported %d of %d chains" % (reported, len(chains)))
    if result.returncode != 0:
        faults.append("the simulation ended with exit %d" % result.returncode)
    longest = max(chain["length"] for chain in chains)
    if faults:
        print("FAIL scan_flush %s: %d of %d chains flushed (longest %d flops); %s" % (
            arguments.level, flushed, len(chains), longest, "; ".join(faults)))
        return 1
    print("PASS scan_flush %s: %d of %d chains flushed, %d flops, longest %d, scan_en 1 at 10 ns" % (
        arguments.level, flushed, len(chains), sum(chain["length"] for chain in chains), longest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
