# Miter of a unit and its mutant, run by Yosys: yosys -y tests/formal/mutant_miter.py
# MITER_TOP unit, MITER_DESIGN and MITER_MUTANT source lists, MITER_RESETS inputs held at 0
# in the first cycle, MITER_OUT the RTLIL file to write. MITER_INVARIANTS (optional) holds
# lines "ENABLE LEFT RIGHT" of the unit's signals, each claimed in both copies in every cycle
# from the second cycle on as ENABLE -> LEFT == RIGHT, and MITER_REGISTERS_EQUAL=1 claims every flip-flop equal to its
# partner in every cycle. MITER_CELLS (optional) is a Liberty file whose cells are read as black
# boxes, and MITER_CLOCK_GATE "CELL CLOCK ENABLE... GATED" names its clock gate and pins: every
# flip-flop on a gate's output is moved to the gate's clock, with the OR of the enable pins as its
# enable, which is what a latch gate that is open while the clock is low does.
# MITER_PARAMETERS (optional) holds "NAME=VALUE" overrides of the unit's parameters.
#
# Both copies power up in one state: every flip-flop of the mutant starts equal to the
# flip-flop of the same name in the design, and the registers that no reset sets are
# otherwise free. The outputs are compared in every cycle from the first. The extra claims
# are proved with the outputs, and make the whole claim inductive.

import os

from pyosys import libyosys as ys

top = os.environ["MITER_TOP"]
design_files = os.environ["MITER_DESIGN"]
mutant_files = os.environ["MITER_MUTANT"]
resets = os.environ["MITER_RESETS"].split()
output = os.environ["MITER_OUT"]
invariants = [line.split() for line in os.environ.get("MITER_INVARIANTS", "").splitlines() if line.strip()]
registers_equal = os.environ.get("MITER_REGISTERS_EQUAL", "0") == "1"
registers_apart = os.environ.get("MITER_REGISTERS_APART", "").split()
cells = os.environ.get("MITER_CELLS", "")
clock_gate = os.environ.get("MITER_CLOCK_GATE", "").split()
parameters = "".join(f" -G {setting}" for setting in os.environ.get("MITER_PARAMETERS", "").split())

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def bit_name(bit):
    if bit.wire is None:
        return ("constant", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def gates_as_enables(module, copy):
    kind, clock_pin, *enable_pins, gated_pin = clock_gate
    kind = f"\\{kind}"

    # Nets joined by connections and buffers
    alias = {}

    def find(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    def join(left, right):
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            a, b = find(bit_name(a)), find(bit_name(b))
            if a != b:
                alias[a] = b

    for left, right in module.connections_:
        join(left, right)
    for cell in module.cells_.values():
        if cell.type.str() in ("$buf", "$pos"):
            join(cell.getPort(ys.IdString("\\A")), cell.getPort(ys.IdString("\\Y")))

    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() != kind:
            continue
        pins = [cell.getPort(ys.IdString(f"\\{pin}")) for pin in enable_pins]
        enable = pins[0]
        for number, pin in enumerate(pins[1:]):
            enable = module.Or(ys.IdString(f"$gate_enable_{len(gates)}_{number}"), enable, pin)
        gated = find(bit_name(cell.getPort(ys.IdString(f"\\{gated_pin}")).to_sigbit_vector()[0]))
        gates[gated] = (cell, cell.getPort(ys.IdString(f"\\{clock_pin}")), enable)

    for cell, clock, _ in gates.values():
        if find(bit_name(clock.to_sigbit_vector()[0])) in gates:
            raise SystemExit(f"{copy}: {cell.name.str()} takes a gated clock")

    moved = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() in (kind, "$buf", "$pos"):
            continue
        for port, signal in cell.connections_.items():
            if not cell.input(port):
                continue
            if not any(find(bit_name(bit)) in gates for bit in signal.to_sigbit_vector()):
                continue
            if cell.type.str() not in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre") \
                    or port.str() != "\\CLK" or cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
                raise SystemExit(f"{copy}: {cell.name.str()} ({cell.type.str()}) reads a gated clock on {port.str()}")
            _, clock, enable = gates[find(bit_name(signal.to_sigbit_vector()[0]))]
            data = cell.getPort(ys.IdString("\\D"))
            held = module.Mux(ys.IdString(f"$gate_hold_{moved}"), cell.getPort(ys.IdString("\\Q")), data, enable)
            cell.setPort(ys.IdString("\\D"), held)
            cell.setPort(ys.IdString("\\CLK"), clock)
            moved += data.size()
            break

    for wire in module.wires_.values():
        if wire.port_output and any(find(bit_name(bit)) in gates for bit in ys.SigSpec(wire).to_sigbit_vector()):
            raise SystemExit(f"{copy}: output {wire.name.str()} carries a gated clock")

    for cell, _, _ in gates.values():
        module.remove(cell)
    print(f"{copy}: {len(gates)} clock gates taken as enables of {moved} flip-flop bits")


# Both copies, read apart because their modules share names
for copy, files in (("gold", design_files), ("gate", mutant_files)):
    if cells:
        run(f"read_liberty -lib {cells}")
    run(f"read_slang --top {top}{parameters} --ignore-assertions {files}")
    run(f"hierarchy -top {top}")
    run("proc")
    run("flatten")
    run("chformal -remove")
    if clock_gate:
        gates_as_enables(design.module(ys.IdString(f"\\{top}")), copy)
    run(f"rename {top} {copy}")
    run(f"design -stash {copy}")

run("design -copy-from gold -as gold gold")
run("design -copy-from gate -as gate gate")
run("miter -equiv -flatten -make_assert gold gate miter")
run("hierarchy -top miter")

miter = design.top_module()

# Flip-flops by the name of each output bit
flops = {"gold": {}, "gate": {}}
for cell in miter.cells_.values():
    kind = cell.type.str()
    if not (kind.startswith("$") and ("dff" in kind or "DFF" in kind or kind == "$ff")):
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        if bit.wire is None:
            continue
        name = bit.wire.name.str()
        copy, _, register = name.lstrip("\\").partition(".")
        if copy in flops:
            flops[copy][(register, bit.offset)] = bit

if set(flops["gold"]) != set(flops["gate"]):
    only = sorted(set(flops["gold"]) ^ set(flops["gate"]))
    raise SystemExit(f"flip-flops without a partner: {only[:10]}")

gold_bits = ys.SigSpec()
gate_bits = ys.SigSpec()
for key in sorted(flops["gold"]):
    gold_bits.append(ys.SigSpec(flops["gold"][key], 1))
    gate_bits.append(ys.SigSpec(flops["gate"][key], 1))

# Equal start of both copies
first = miter.Initstate(ys.IdString("$couple_first"))
equal = miter.Eq(ys.IdString("$couple_equal"), gold_bits, gate_bits)
miter.addAssume(ys.IdString("$couple_assume"), equal, first)

# Resets held in the first cycle
for number, reset in enumerate(resets):
    port = miter.wire(ys.IdString(f"\\in_{reset}"))
    if port is None:
        raise SystemExit(f"no input {reset}")
    held = miter.Not(ys.IdString(f"$reset_held_{number}"), ys.SigSpec(port))
    miter.addAssume(ys.IdString(f"$reset_assume_{number}"), held, first)

always = ys.SigSpec(ys.State.S1, 1)
after_reset = miter.Not(ys.IdString("$after_reset"), first)

if registers_equal:
    kept_gold = ys.SigSpec()
    kept_gate = ys.SigSpec()
    for key in sorted(flops["gold"]):
        if key[0] not in registers_apart:
            kept_gold.append(ys.SigSpec(flops["gold"][key], 1))
            kept_gate.append(ys.SigSpec(flops["gate"][key], 1))
    miter.addAssert(ys.IdString("$registers_equal"), miter.Eq(ys.IdString("$registers_compare"), kept_gold, kept_gate), always)


def signal(copy, text):
    name, _, select = text.partition("[")
    if not name.startswith(("gold.", "gate.")):
        name = f"{copy}.{name}"
    wire = miter.wire(ys.IdString(f"\\{name}"))
    if wire is None:
        raise SystemExit(f"no signal {name}")
    if not select:
        return ys.SigSpec(wire)
    high, _, low = select.rstrip("]").partition(":")
    low = low or high
    return ys.SigSpec(wire, int(low), int(high) - int(low) + 1)


for number, (enable, left, right) in enumerate(invariants):
    named = any(text.startswith(("gold.", "gate.")) for text in (enable, left, right))
    for copy in ("gold",) if named else ("gold", "gate"):
        holds = miter.Or(ys.IdString(f"$invariant_{copy}_{number}"),
                         miter.Not(ys.IdString(f"$invariant_off_{copy}_{number}"), signal(copy, enable)),
                         miter.Eq(ys.IdString(f"$invariant_equal_{copy}_{number}"), signal(copy, left), signal(copy, right)))
        miter.addAssert(ys.IdString(f"$invariant_assert_{copy}_{number}"), holds, after_reset)

print(f"miter: {len(flops['gold'])} flip-flop bits in each copy, parameters {parameters.strip() or 'default'}, "
      f"resets {' '.join(resets)}, "
      f"{len(invariants)} invariants, registers equal: {registers_equal}")
run("check -assert")
run(f"write_rtlil {output}")
