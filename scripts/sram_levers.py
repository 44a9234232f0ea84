#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BANKS = 8
PORTS = 2
ADDRESS_BITS = 9
PERIOD_S = 12e-9
CLOCK_PIN_MW = 2.3014          # macro clock pin at every edge, from the macro's Liberty
PHASE_GROUPS = {"ingress": "ingress", "processing": "processing"}
GROUPS = ["ingress", "processing", "other"]
GAP_BINS = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 8), (9, 32), (33, 128), (129, None)]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
PASS_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$")
FIELDS_PER_BANK = 4
HEAD_FIELDS = 9


def fail(message):
    print(f"FAIL  sram-levers: {message}")
    sys.exit(1)


def word(value):
    return None if re.search(r"[^0-9a-fA-F]", value) else int(value, 16)


def group_of(phase):
    return PHASE_GROUPS.get(phase, "other")


def hamming(first, second):
    return bin(first ^ second).count("1")


# TRACE
class Edge:
    __slots__ = ("index", "phase", "reset", "bank_reset", "select0", "write0", "select1", "enable0", "enable1",
                 "address0", "address1", "data0", "mask0")


def read_trace(path):
    if not path.is_file():
        fail(f"no trace {path}")
    edges = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != HEAD_FIELDS + FIELDS_PER_BANK * BANKS or not fields[0].isdigit():
            fail(f"unparsed trace line {number}: {line[:80]}")
        edge = Edge()
        edge.index = int(fields[0])
        if edge.index != len(edges):
            fail(f"trace line {number} holds edge {edge.index}")
        edge.phase = fields[1]
        edge.reset = fields[2] != "1"
        edge.bank_reset = fields[3] != "1"
        select0_n, write0_n, select1_n, enable0, enable1 = (word(value) for value in fields[4:9])
        edge.select0 = None if select0_n is None else ~select0_n & 0xff
        edge.write0 = None if write0_n is None else ~write0_n & 0xff
        edge.select1 = None if select1_n is None else ~select1_n & 0xff
        edge.enable0 = enable0
        edge.enable1 = enable1
        bank_fields = [word(value) for value in fields[HEAD_FIELDS:]]
        edge.address0 = bank_fields[0::4]
        edge.address1 = bank_fields[1::4]
        edge.data0 = bank_fields[2::4]
        edge.mask0 = bank_fields[3::4]
        edges.append(edge)
    if not edges:
        fail(f"empty trace {path}")
    for edge in edges:
        if not edge.bank_reset and None in (edge.select0, edge.write0, edge.select1, edge.enable0, edge.enable1):
            fail(f"unknown select or gate enable on edge {edge.index} after reset")
    return edges


def bit(value, bank):
    return None if value is None else (value >> bank) & 1


# GATE RULE
# The gate passes an edge when the port is selected, on the second idle edge after a
# burst, and while the banks are in reset.
def gate_edges(edges, selects, traced):
    enables = []
    history = (1, 0)
    for edge, select, enable in zip(edges, selects, traced):
        if edge.bank_reset:
            enables.append(enable)
            history = (1, 0)
            continue
        enables.append(1 if select or history == (1, 0) else 0)
        history = (history[1], select)
    return enables


def runs(values, wanted):
    found = []
    start = None
    for position, value in enumerate(values + [None]):
        if value == wanted and start is None:
            start = position
        elif value != wanted and start is not None:
            found.append((start, position - start))
            start = None
    return found


def gap_bin(length):
    for low, high in GAP_BINS:
        if length >= low and (high is None or length <= high):
            return f"{low}" if low == high else (f"{low}-{high}" if high else f">{low - 1}")
    return "?"


# LEVER 1
def closing_edges(edges, report):
    window = [position for position, edge in enumerate(edges) if not edge.reset]
    first = window[0]
    regions = sum(1 for position in window[1:] if edges[position].phase == "processing"
                  and edges[position - 1].phase != "processing")
    report.append(f"edges in the trace {len(edges)}, after rst_n {len(window)}, regions {regions}")
    results = {}
    bins = [gap_bin(low) for low, _ in GAP_BINS]
    gathered_total = 0
    for bank in range(BANKS):
        for port in range(PORTS):
            selects = [bit(edge.select1 if port else edge.select0, bank) or 0 for edge in edges]
            traced = [bit(edge.enable1 if port else edge.enable0, bank) for edge in edges]
            enables = gate_edges(edges, selects, traced)
            mismatch = [edge.index for edge, rule, seen in zip(edges, enables, traced)
                        if seen is not None and rule != seen]
            if mismatch:
                fail(f"bank {bank} port {port}: gate rule differs from the traced enable on {len(mismatch)} edges,"
                     f" first {mismatch[0]}")
            passed = sum(1 for value in enables if value)
            unknown = sum(1 for value in enables if value is None)

            counted = selects[first:]
            phases = [group_of(edge.phase) for edge in edges[first:]]
            bursts = Counter(phases[start] for start, _ in runs(counted, 1))
            gaps = defaultdict(Counter)
            gap_list = runs(counted, 0)
            for start, length in gap_list:
                gaps[phases[start]][gap_bin(length)] += 1
            closing = Counter()
            for position, edge in enumerate(edges):
                if enables[position] and not selects[position]:
                    closing["reset" if edge.reset else group_of(edge.phase)] += 1
            closing_reset = closing.pop("reset", 0)

            # Idle edges of processing in one gap a region would leave one closing edge a region.
            gathered_total += max(0, closing["processing"] - regions)
            results[(bank, port)] = {"passed": passed, "unknown": unknown, "closing": closing,
                                     "closing_reset": closing_reset, "bursts": bursts, "gaps": gaps,
                                     "idle_processing": sum(length for start, length in gap_list
                                                            if phases[start] == "processing")}

    report.append("")
    report.append("LEVER 1  closing edges by port (gaps and bursts by the phase of their first edge)")
    header = f"{'bank':>4}{'port':>5}{'gated':>8}" + "".join(f"{'bursts ' + name[:4]:>12}" for name in GROUPS)
    header += "".join(f"{'close ' + name[:4]:>11}" for name in GROUPS) + f"{'reset':>6}{'total':>7}{'mW':>8}"
    report.append(header)
    total_closing = 0
    for (bank, port), result in results.items():
        closing = result["closing"]
        count = sum(closing.values()) + result["closing_reset"]
        total_closing += count
        line = f"{bank:>4}{port:>5}{result['passed'] + result['unknown']:>8}"
        line += "".join(f"{result['bursts'][name]:>12}" for name in GROUPS)
        line += "".join(f"{closing[name]:>11}" for name in GROUPS)
        line += f"{result['closing_reset']:>6}{count:>7}{CLOCK_PIN_MW * count / len(edges):>8.4f}"
        report.append(line)
    report.append(f"closing edges of all ports {total_closing}, {CLOCK_PIN_MW * total_closing / len(edges):.3f} mW")

    for name in GROUPS:
        report.append("")
        report.append(f"LEVER 1  gap lengths in {name}")
        report.append(f"{'bank':>4}{'port':>5}" + "".join(f"{label:>8}" for label in bins) + f"{'idle':>8}")
        for (bank, port), result in results.items():
            histogram = result["gaps"][name]
            line = f"{bank:>4}{port:>5}" + "".join(f"{histogram[label]:>8}" for label in bins)
            line += f"{result['idle_processing'] if name == 'processing' else '':>8}"
            report.append(line)
    report.append("")
    report.append(f"processing closing edges above one a region, all ports {gathered_total}, "
                  f"{CLOCK_PIN_MW * gathered_total / len(edges):.4f} mW")
    return results


# LEVER 2
# Sample t of a word arrives with the first write of its pair (mask 0011, or 1111 at
# t = 127). The scheme writes word t - 1 whole in that slot, and word 127 in the slot of
# the second write of t = 127.
def single_writes(edges, report):
    plan = {}
    saved = {}
    for bank in range(BANKS):
        previous = {}
        writes = {}
        for position, edge in enumerate(edges):
            if not bit(edge.select0, bank) or not bit(edge.write0, bank):
                continue
            address, data, mask = edge.address0[bank], edge.data0[bank], edge.mask0[bank]
            if None in (address, data, mask):
                fail(f"bank {bank}: unknown write on edge {edge.index}")
            word_index, time = address >> 7, address & 0x7f
            if mask == 0x3:
                sample = data & 0xffff
                if time > 0:
                    writes[position] = ((word_index << 7) | (time - 1), (sample << 16) | previous[word_index], 0xf)
                previous[word_index] = sample
            elif mask == 0xf:
                sample = data & 0xffff
                if time != 127 or data >> 16:
                    fail(f"bank {bank}: whole-word write of {data:08x} at {address} on edge {edge.index}")
                writes[position] = ((word_index << 7) | 126, (sample << 16) | previous[word_index], 0xf)
                previous[word_index] = sample
            elif mask == 0xc:
                if time == 126:
                    writes[position] = ((word_index << 7) | 127, previous[word_index], 0xf)
            else:
                fail(f"bank {bank}: write mask {mask:x} on edge {edge.index}")
        plan[bank] = writes

    # Every read must find the same word under both write orders.
    reads_checked = 0
    for bank in range(BANKS):
        current = {}
        proposed = {}
        for position, edge in enumerate(edges):
            if bit(edge.select0, bank) and bit(edge.write0, bank):
                address, data, mask = edge.address0[bank], edge.data0[bank], edge.mask0[bank]
                old = current.get(address, 0)
                keep = sum(0xff << (8 * byte) for byte in range(4) if not (mask >> byte) & 1)
                current[address] = (old & keep) | (data & ~keep & 0xffffffff)
            if position in plan[bank]:
                address, data, _ = plan[bank][position]
                proposed[address] = data
            reads = []
            if bit(edge.select0, bank) and not bit(edge.write0, bank):
                reads.append(edge.address0[bank])
            if bit(edge.select1, bank):
                reads.append(edge.address1[bank])
            for address in reads:
                if address is None:
                    fail(f"bank {bank}: read of an unknown address on edge {edge.index}")
                if current.get(address) != proposed.get(address):
                    fail(f"bank {bank}: word {address} reads {show(proposed.get(address))} under one write a "
                         f"sample, {show(current.get(address))} now, on edge {edge.index}")
                reads_checked += 1

    # Margin from the last write of a region to its first read
    margins = []
    for bank in range(BANKS):
        writes = sorted(plan[bank])
        for position, edge in enumerate(edges):
            if edge.phase == "processing" and edges[position - 1].phase != "processing":
                before = [write for write in writes if write < position]
                reads = [later for later in range(position, len(edges))
                         if bit(edges[later].select0, bank) and not bit(edges[later].write0, bank)
                         or bit(edges[later].select1, bank)]
                if before and reads:
                    margins.append(reads[0] - before[-1])

    report.append("")
    report.append("LEVER 2  one write a sample, port 0")
    report.append(f"reads compared under both write orders {reads_checked}, none differs; "
                  f"last write to first read of a region {min(margins)} to {max(margins)} edges")
    report.append(f"{'bank':>4}{'writes':>8}{'new':>6}{'gated':>8}{'new':>8}{'saved':>7}{'mW':>8}"
                  f"{'din0':>7}{'new':>7}{'wmask0':>7}{'new':>5}{'web0':>6}{'new':>5}{'csb0':>6}{'new':>6}")
    totals = Counter()
    for bank in range(BANKS):
        selects = [bit(edge.select0, bank) or 0 for edge in edges]
        writes = [bit(edge.select0, bank) and bit(edge.write0, bank) or 0 for edge in edges]
        traced = [bit(edge.enable0, bank) for edge in edges]
        new_selects = list(selects)
        new_writes = list(writes)
        for position, value in enumerate(writes):
            if value and position not in plan[bank]:
                new_selects[position] = 0
                new_writes[position] = 0
        now = sum(1 for value in gate_edges(edges, selects, traced) if value)
        new = sum(1 for value in gate_edges(edges, new_selects, traced) if value)
        unknown = sum(1 for value in traced if value is None)

        data_now = toggles([edge.data0[bank] for edge in edges])
        mask_now = toggles([edge.mask0[bank] for edge in edges])
        data_new = held_toggles(edges, plan[bank], 1)
        mask_new = held_toggles(edges, plan[bank], 2)
        web_now = toggles([1 - value for value in writes])
        web_new = toggles([1 - value for value in new_writes])
        csb_now = toggles(selects)
        csb_new = toggles(new_selects)
        milliwatt = CLOCK_PIN_MW * (now - new) / len(edges)
        report.append(f"{bank:>4}{sum(writes):>8}{sum(new_writes):>6}{now + unknown:>8}{new + unknown:>8}"
                      f"{now - new:>7}{milliwatt:>8.4f}{data_now:>7}{data_new:>7}{mask_now:>7}{mask_new:>5}"
                      f"{web_now:>6}{web_new:>5}{csb_now:>6}{csb_new:>6}")
        for key, value in [("writes", sum(writes)), ("new_writes", sum(new_writes)), ("saved", now - new),
                           ("din0", data_now), ("din0_new", data_new), ("wmask0", mask_now),
                           ("wmask0_new", mask_new), ("web0", web_now), ("web0_new", web_new),
                           ("csb0", csb_now), ("csb0_new", csb_new)]:
            totals[key] += value
    report.append(f"clock-pin edges saved on port 0 {totals['saved']}, "
                  f"{CLOCK_PIN_MW * totals['saved'] / len(edges):.3f} mW")
    return totals


def show(value):
    return "unwritten" if value is None else f"{value:08x}"


def toggles(values):
    known = [value for value in values if value is not None]
    return sum(hamming(first, second) for first, second in zip(known, known[1:]))


def held_toggles(edges, writes, field):
    values = [writes[position][field] for position in sorted(writes)]
    return sum(hamming(first, second) for first, second in zip(values, values[1:]))


# LEVER 3
# An address register that loads only for an access holds its value on the idle edges.
def held_addresses(edges, report):
    report.append("")
    report.append("LEVER 3  address pin toggles (a toggle goes with the select that the new value meets)")
    report.append(f"{'bank':>4}{'port':>5}{'toggles':>9}{'to idle':>9}{'to sel':>8}{'held':>7}{'removed':>9}")
    per_bit = {}
    for bank in range(BANKS):
        for port in range(PORTS):
            values = [(edge.address1 if port else edge.address0)[bank] for edge in edges]
            selects = [bit(edge.select1 if port else edge.select0, bank) for edge in edges]
            counts = Counter()
            bit_removed = [0] * ADDRESS_BITS
            bit_now = [0] * ADDRESS_BITS
            held = None
            previous = None
            for value, select in zip(values, selects):
                if value is None or select is None:
                    continue
                if previous is not None:
                    change = previous ^ value
                    counts["idle" if not select else "selected"] += bin(change).count("1")
                    for index in range(ADDRESS_BITS):
                        bit_now[index] += (change >> index) & 1
                new_held = value if select or held is None else held
                if held is not None:
                    change = held ^ new_held
                    counts["held"] += bin(change).count("1")
                    for index in range(ADDRESS_BITS):
                        bit_removed[index] -= (change >> index) & 1
                held = new_held
                previous = value
            for index in range(ADDRESS_BITS):
                bit_removed[index] += bit_now[index]
            per_bit[(bank, port)] = (bit_now, bit_removed)
            now = counts["idle"] + counts["selected"]
            report.append(f"{bank:>4}{port:>5}{now:>9}{counts['idle']:>9}{counts['selected']:>8}"
                          f"{counts['held']:>7}{now - counts['held']:>9}")

    report.append("")
    report.append("write-enable pin (web0) toggles, now and held on idle edges")
    report.append(f"{'bank':>4}{'toggles':>9}{'to idle':>9}{'to sel':>8}{'held':>7}")
    for bank in range(BANKS):
        counts = Counter()
        previous = None
        held = None
        for edge in edges:
            select, write = bit(edge.select0, bank), bit(edge.write0, bank)
            if select is None or write is None or edge.bank_reset:
                continue
            if previous is not None and previous != write:
                counts["selected" if select else "idle"] += 1
            new_held = write if select or held is None else held
            if held is not None and held != new_held:
                counts["held"] += 1
            held = new_held
            previous = write
        per_bit[(bank, "web0")] = counts["idle"] + counts["selected"] - counts["held"]
        report.append(f"{bank:>4}{counts['idle'] + counts['selected']:>9}{counts['idle']:>9}"
                      f"{counts['selected']:>8}{counts['held']:>7}")
    return per_bit


# SIGN-OFF DATA
def read_netlist(path):
    text = path.read_text()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(sky130\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                nets = [item.strip().lstrip("\\") for item in net[1:-1].split(",")]
                for index, item in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = item
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, pins)
    if len(instances) < 1000:
        fail(f"only {len(instances)} instances read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_activity(path):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the values.
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        density[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if len(density) < 1000:
        fail(f"only {len(density)} pins in {path}")
    return density


class Design:
    def __init__(self, folder):
        self.instances = read_netlist(folder / "layout/final.v")
        self.power = read_power(folder / "power/instances.tsv")
        self.density = read_activity(folder / "activity/activity.tcl")
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, net):
        name, pin = self.driver.get(net, (None, None))
        if name is None or pin != "Q":
            fail(f"net {net} is not driven by a register output")
        return name

    # Buffers and inverters between a register output and a macro pin
    def cone(self, net, macro, macro_pin):
        found = []
        stack = [(net, [])]
        while stack:
            current, path = stack.pop()
            for name, pin in self.loads[current]:
                cell = self.instances[name][0]
                if name == macro and pin == macro_pin:
                    found.extend(path)
                elif PASS_CELLS.match(cell) and name not in path:
                    output = next(value for key, value in self.instances[name][1].items() if key in OUTPUT_PINS)
                    stack.append((output, path + [name]))
        if not found and not any(name == macro and pin == macro_pin for name, pin in self.loads[net]):
            fail(f"no path from {net} to {macro}.{macro_pin}")
        return sorted(set(found))

    def pin_density(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.density:
            fail(f"no activity for {key}")
        return self.density[key][0]

    def net_energy(self, net, macro, macro_pin):
        register = self.register(net)
        cone = self.cone(net, macro, macro_pin)
        switching = self.power[register][2]
        drive = sum(self.power[name][1] + self.power[name][2] for name in cone)
        density = self.pin_density(register, "Q")
        return register, cone, switching, drive, density

    # Internal power of the flops of one cell against their clock and output densities
    def flop_fit(self, cell):
        rows = []
        for name, (kind, internal, switching, leakage) in self.power.items():
            if kind != cell:
                continue
            clock = self.density.get(f"{name}.CLK")
            output = self.density.get(f"{name}.Q")
            if clock and output:
                rows.append((clock[0], output[0], internal))
        if len(rows) < 20:
            fail(f"only {len(rows)} {cell} flops with activity")
        return least_squares(rows), len(rows)


def least_squares(rows):
    # internal = a * clock + b * output + c, normal equations
    sums = [[0.0] * 4 for _ in range(3)]
    for clock, output, internal in rows:
        vector = (clock, output, 1.0)
        for row in range(3):
            for column in range(3):
                sums[row][column] += vector[row] * vector[column]
            sums[row][3] += vector[row] * internal
    for pivot in range(3):
        best = max(range(pivot, 3), key=lambda row: abs(sums[row][pivot]))
        sums[pivot], sums[best] = sums[best], sums[pivot]
        for row in range(3):
            if row != pivot:
                factor = sums[row][pivot] / sums[pivot][pivot]
                sums[row] = [value - factor * lead for value, lead in zip(sums[row], sums[pivot])]
    return [sums[row][3] / sums[row][row] for row in range(3)]


def price(design, edges, totals, per_bit, report):
    seconds = len(edges) * PERIOD_S
    report.append("")
    report.append(f"SIGN-OFF DATA  run time {seconds * 1e6:.2f} us ({len(edges)} edges of {PERIOD_S * 1e9:.0f} ns)")

    (clock_energy, output_energy, offset), count = design.flop_fit("sky130_fd_sc_hd__sdfxtp_1")
    report.append(f"sdfxtp_1 internal power fit over {count} flops: {clock_energy * 1e15:.2f} fJ per clock "
                  f"transition, {output_energy * 1e15:.2f} fJ per output toggle, {offset * 1e9:.2f} nW")

    # Address nets
    energies = {}
    report.append("")
    report.append("energy per toggle of the address nets (register output switching, pin buffers and wire)")
    report.append(f"{'bank':>4}{'port':>5}{'fJ min':>9}{'fJ mean':>9}{'fJ max':>9}{'buffers':>9}"
                  f"{'toggles/s sim':>15}{'sign-off':>10}")
    for bank in range(BANKS):
        macro = f"g_bank[{bank}].u_bank.u_macro"
        for port in range(PORTS):
            values = []
            buffers = 0
            simulated = sum(per_bit[(bank, port)][0]) / seconds
            signoff = 0.0
            for index in range(ADDRESS_BITS):
                net = f"g_bank[{bank}].u_bank.address{port}[{index}]"
                register, cone, switching, drive, density = design.net_energy(net, macro, f"addr{port}[{index}]")
                values.append((switching + drive) / density)
                buffers += len(cone)
                signoff += density
            energies[(bank, port)] = values
            report.append(f"{bank:>4}{port:>5}{min(values) * 1e15:>9.1f}{sum(values) / len(values) * 1e15:>9.1f}"
                          f"{max(values) * 1e15:>9.1f}{buffers:>9}{simulated:>15.4g}{signoff:>10.4g}")

    saving = 0.0
    saving_internal = 0.0
    removed_all = 0
    for key, value in per_bit.items():
        if key[1] == "web0":
            continue
        now, removed = value
        for index in range(ADDRESS_BITS):
            saving += energies[key][index] * removed[index] / seconds
            saving_internal += output_energy * removed[index] / seconds
            removed_all += removed[index]
    report.append(f"address toggles removed {removed_all}: {saving * 1e3:.3f} mW on the nets, "
                  f"{saving_internal * 1e3:.3f} mW of register output internal power")

    web_energy = []
    web_removed = 0
    for bank in range(BANKS):
        register, cone, switching, drive, density = design.net_energy(
            f"g_bank[{bank}].u_bank.write0_n", f"g_bank[{bank}].u_bank.u_macro", "web0")
        web_energy.append((switching + drive) / density)
        web_removed += per_bit[(bank, "web0")]
    web_mean = sum(web_energy) / len(web_energy)
    report.append(f"web0 nets {web_mean * 1e15:.1f} fJ mean, toggles removed {web_removed}: "
                  f"{web_removed * web_mean / seconds * 1e3:.4f} mW")

    # Hold cost, from the enable flops of the design
    (enable_clock, enable_output, enable_offset), enable_count = design.flop_fit("sky130_fd_sc_hd__sedfxtp_1")
    report.append(f"sedfxtp_1 internal power fit over {enable_count} flops: {enable_clock * 1e15:.2f} fJ per clock "
                  f"transition, {enable_output * 1e15:.2f} fJ per output toggle, {enable_offset * 1e9:.2f} nW")
    clock_rate = 2 / PERIOD_S
    extra = (enable_clock - clock_energy) * clock_rate + (enable_offset - offset)
    leakage = mean_leakage(design, "sky130_fd_sc_hd__sedfxtp_1") - mean_leakage(design, "sky130_fd_sc_hd__sdfxtp_1")
    hold_cost = 144 * (extra + leakage)
    report.append(f"enable flop in place of sdfxtp_1: {extra * 1e9:+.1f} nW internal and {leakage * 1e9:+.3f} nW "
                  f"leakage a bit, {hold_cost * 1e3:.3f} mW for 144 bits")
    ratios = {}
    for cell in ["sky130_fd_sc_hd__sdfxtp_1", "sky130_fd_sc_hd__sedfxtp_1"]:
        values = []
        for name, (kind, internal, switching, leakage_w) in design.power.items():
            clock = design.density.get(f"{name}.CLK")
            output = design.density.get(f"{name}.Q")
            if kind == cell and clock and output and clock[0] > 0 and output[0] < 0.02 * clock[0]:
                values.append(internal / clock[0])
        values.sort()
        ratios[cell] = values[len(values) // 2]
    quiet = (ratios["sky130_fd_sc_hd__sedfxtp_1"] - ratios["sky130_fd_sc_hd__sdfxtp_1"]) * clock_rate * 144
    report.append(f"median internal energy a clock transition of quiet flops: sdfxtp_1 "
                  f"{ratios['sky130_fd_sc_hd__sdfxtp_1'] * 1e15:.2f} fJ, sedfxtp_1 "
                  f"{ratios['sky130_fd_sc_hd__sedfxtp_1'] * 1e15:.2f} fJ, {quiet * 1e3:.3f} mW for 144 bits")

    # Address register clock pins, if a gate per port held them instead
    idle_edges = 0
    for bank in range(BANKS):
        for port in range(PORTS):
            idle_edges += sum(1 for edge in edges if not edge.bank_reset
                              and not bit(edge.select1 if port else edge.select0, bank))
    gate_saving = ADDRESS_BITS * idle_edges * 2 * clock_energy / seconds
    macro_gates = [values[1] for name, values in design.power.items()
                   if re.match(r"g_bank\[\d\]\.u_bank\.g_macro_gates\.u_gate\d\.u_cell", name)]
    gate_cost = 16 * sum(macro_gates) / len(macro_gates)
    report.append(f"address register clock pins on idle edges (9 flops a port): {gate_saving * 1e3:.3f} mW, "
                  f"16 gates at the macro gates' mean internal power {gate_cost * 1e3:.3f} mW")

    # Write data and mask nets
    report.append("")
    report.append("energy per toggle of din0 and wmask0 nets")
    data_energy = []
    mask_energy = []
    for bank in range(BANKS):
        macro = f"g_bank[{bank}].u_bank.u_macro"
        for index in range(32):
            register, cone, switching, drive, density = design.net_energy(
                f"g_bank[{bank}].u_bank.data0[{index}]", macro, f"din0[{index}]")
            if density > 0:
                data_energy.append((switching + drive) / density)
        for index in range(4):
            register, cone, switching, drive, density = design.net_energy(
                f"g_bank[{bank}].u_bank.mask0[{index}]", macro, f"wmask0[{index}]")
            if density > 0:
                mask_energy.append((switching + drive) / density)
    for pin, field in [("din0", "din0"), ("wmask0", "wmask0")]:
        signoff = sum(value[0] for key, value in design.density.items()
                      if re.match(rf"g_bank\[\d\]\.u_bank\.u_macro\.{pin}\[\d+\]$", key)) * seconds
        report.append(f"{pin} toggles in the simulation {totals[field]}, in the sign-off activity {signoff:.0f}")
    data_mean = sum(data_energy) / len(data_energy)
    mask_mean = sum(mask_energy) / len(mask_energy)
    report.append(f"din0 {data_mean * 1e15:.1f} fJ mean of {len(data_energy)} nets, "
                  f"wmask0 {mask_mean * 1e15:.1f} fJ mean of {len(mask_energy)} nets")
    data_saving = ((totals["din0"] - totals["din0_new"]) * (data_mean + output_energy)
                   + (totals["wmask0"] - totals["wmask0_new"]) * (mask_mean + output_energy)) / seconds
    write_clock = 36 * (totals["writes"] - totals["new_writes"]) * 2 * clock_energy / seconds
    gate_switching = sum(design.power[f"g_bank[{bank}].u_bank.g_write_gate.u_gate.u_cell"][2]
                         for bank in range(BANKS))
    gate_share = gate_switching * (totals["writes"] - totals["new_writes"]) / totals["writes"]
    report.append(f"din0 toggles {totals['din0']} to {totals['din0_new']}, wmask0 {totals['wmask0']} to "
                  f"{totals['wmask0_new']}: {data_saving * 1e3:.4f} mW")
    report.append(f"write register clock pins, {totals['writes']} to {totals['new_writes']} loads of 36 flops: "
                  f"{write_clock * 1e3:.4f} mW, write gate outputs {gate_share * 1e3:.4f} mW")

    # Previous-sample registers, like the pair data registers but loaded every 16 edges
    pair = [(name, values) for name, values in design.power.items()
            if re.match(r"u_ingress\.g_pair\[\d\]\.pair_data\[\d+\]", name)]
    pair_clock = design.pin_density(pair[0][0], "CLK")
    pair_power = sum(values[1] + values[2] + values[3] for _, values in pair) / len(pair)
    staged = [(name, values) for name, values in design.power.items()
              if re.match(r"u_ingress\.g_staged\[\d+\]\.row_data", name)]
    staged_power = sum(values[1] + values[2] + values[3] for _, values in staged) / len(staged)
    pair_gates = [values for name, values in design.power.items()
                  if re.match(r"u_ingress\.g_pair\[\d\]\.g_pair_gate", name)]
    gate_power = sum(values[1] + values[2] + values[3] for values in pair_gates) / len(pair_gates)
    new_clock = pair_clock / 4
    register_power = 512 * pair_power / 4
    report.append(f"pair data flops: {len(pair)}, clock {pair_clock:.4g}/s, mean {pair_power * 1e9:.1f} nW; "
                  f"staged table flops: {len(staged)}, mean {staged_power * 1e9:.1f} nW; "
                  f"pair gates mean {gate_power * 1e6:.3f} uW")
    report.append(f"512 flops at a quarter of the pair data rate ({new_clock:.4g}/s): {register_power * 1e3:.4f} mW, "
                  f"at the staged table rate {512 * staged_power * 1e3:.4f} mW, 16 gates {16 * gate_power * 1e3:.4f} mW")
    clock_saving = CLOCK_PIN_MW * totals["saved"] / len(edges) * 1e-3
    net = clock_saving + data_saving + write_clock + gate_share - register_power - 16 * gate_power
    report.append(f"one write a sample, net {net * 1e3:.3f} mW (clock pins {clock_saving * 1e3:.3f} mW)")
    return net


def mean_leakage(design, cell):
    values = [values[3] for values in design.power.values() if values[0] == cell]
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder of the layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for name in ["layout/final.v", "power/instances.tsv", "activity/activity.tcl"]:
        if not (args.signoff / name).is_file():
            fail(f"missing {args.signoff / name}")

    edges = read_trace(args.trace)
    report = []
    closing_edges(edges, report)
    totals = single_writes(edges, report)
    per_bit = held_addresses(edges, report)
    design = Design(args.signoff)
    price(design, edges, totals, per_bit, report)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "sram_levers.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS  sram-levers: {len(edges)} edges, report in {args.out / 'sram_levers.txt'}")


if __name__ == "__main__":
    main()
