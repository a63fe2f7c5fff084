# Miter of a unit and its mutant, run by Yosys: yosys -y tests/formal/mutant_miter.py
# MITER_TOP unit, MITER_DESIGN and MITER_MUTANT source lists, MITER_RESETS inputs held at 0
# in the first cycle, MITER_OUT the RTLIL file to write. MITER_INVARIANTS (optional) holds
# lines "ENABLE LEFT RIGHT" of the unit's signals, each claimed in both copies in every cycle
# from the second cycle on as ENABLE -> LEFT == RIGHT, and MITER_REGISTERS_EQUAL=1 claims every flip-flop equal to its
# partner in every cycle. MITER_CELLS (optional) lists Liberty files whose cells are read as black
# boxes, and MITER_CLOCK_GATE "CELL CLOCK ENABLE... GATED" names its clock gate and pins: every
# flip-flop on a gate's output is moved to the gate's clock, with the OR of the enable pins as its
# enable, which is what a latch gate that is open while the clock is low does.
# MITER_PARAMETERS (optional) holds "NAME=VALUE" overrides of the unit's parameters.
# MITER_ASSUMPTIONS (optional) holds lines "ENABLE INPUT VALUE" on the unit's inputs, each
# assumed in every cycle as ENABLE -> INPUT == VALUE, where ENABLE may be 1 and VALUE is 0 or 1.
# MITER_SRAM (optional) "CELL CLOCK ENABLE WRITE READ ADDRESS DATA OUTPUT" names an SRAM macro
# of the Liberty files and its pins. Each instance becomes its output register, loaded on a read
# from a new input that both copies share, so the array itself is left out. That stands for
# equal arrays only while both copies write alike, so every cycle claims equal write enables,
# and equal addresses and data on a write and wherever both copies read.
#
# Both copies power up in one state: every flip-flop of the mutant starts equal to the
# flip-flop of the same name in the design, and the registers that no reset sets are
# otherwise free. The outputs are compared in every cycle from the first. The extra claims
# are proved with the outputs, and make the whole claim inductive.

import os

from pyosys import libyosys as ys

from clock_gates import gates_as_enables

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
assumptions = [line.split() for line in os.environ.get("MITER_ASSUMPTIONS", "").splitlines() if line.strip()]
sram = os.environ.get("MITER_SRAM", "").split()

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def srams_as_registers(module, copy):
    kind, clock_pin, enable_pin, write_pin, read_pin, address_pin, data_pin, output_pin = sram
    names = []
    for cell in list(module.cells_.values()):
        if cell.type.str() != f"\\{kind}":
            continue
        name = cell.name.str().lstrip("\\")
        pin = {key: cell.getPort(ys.IdString(f"\\{key}"))
               for key in (clock_pin, enable_pin, write_pin, read_pin, address_pin, data_pin, output_pin)}
        width = pin[output_pin].size()

        read_value = module.addWire(ys.IdString(f"\\{name}.read_value"), width)
        read_value.port_input = True
        output = module.addWire(ys.IdString(f"\\{name}.output"), width)

        # Kit model with every mask bit set: a write passes DIN through only with A_REN high
        writing = module.And(ys.IdString(f"$sram_write_{name}"), pin[enable_pin], pin[write_pin])
        reading = module.And(ys.IdString(f"$sram_read_{name}"), pin[enable_pin],
                             module.And(ys.IdString(f"$sram_read_only_{name}"), pin[read_pin],
                                        module.Not(ys.IdString(f"$sram_no_write_{name}"), pin[write_pin])))
        through = module.And(ys.IdString(f"$sram_through_{name}"), writing, pin[read_pin])
        next_output = module.Mux(ys.IdString(f"$sram_hold_{name}"), ys.SigSpec(output), pin[data_pin], through)
        next_output = module.Mux(ys.IdString(f"$sram_load_{name}"), next_output, ys.SigSpec(read_value), reading)
        module.addDff(ys.IdString(f"$sram_register_{name}"), pin[clock_pin], next_output, ys.SigSpec(output))

        for label, signal in (("write", writing), ("read", reading), ("address", pin[address_pin]),
                              ("write_data", pin[data_pin])):
            wire = module.addWire(ys.IdString(f"\\{name}.{label}"), signal.size())
            wire.set_bool_attribute(ys.IdString("\\keep"), True)
            module.connect(ys.SigSpec(wire), signal)
        module.connect(pin[output_pin], ys.SigSpec(output))
        module.remove(cell)
        names.append(name)
    module.fixup_ports()
    print(f"{copy}: {len(names)} SRAMs taken as output registers: {' '.join(names)}")
    return names


# Both copies, read apart because their modules share names
sram_names = {}
for copy, files in (("gold", design_files), ("gate", mutant_files)):
    for library in cells.split():
        run(f"read_liberty -lib {library}")
    run(f"read_slang --top {top}{parameters} --ignore-assertions {files}")
    run(f"hierarchy -top {top}")
    run("proc")
    run("flatten")
    run("memory")
    run("chformal -remove")
    if clock_gate:
        gates_as_enables(design.module(ys.IdString(f"\\{top}")), copy, clock_gate)
    if sram:
        sram_names[copy] = srams_as_registers(design.module(ys.IdString(f"\\{top}")), copy)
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


def constant(text, width):
    return ys.SigSpec(ys.Const(int(text), width))


# Input assumptions
for number, (enable, name, value) in enumerate(assumptions):
    port = miter.wire(ys.IdString(f"\\in_{name}"))
    if port is None:
        raise SystemExit(f"no input {name}")
    condition = always if enable == "1" else ys.SigSpec(miter.wire(ys.IdString(f"\\in_{enable}")))
    if condition.size() != 1:
        raise SystemExit(f"no input {enable}")
    holds = miter.Or(ys.IdString(f"$assumption_{number}"),
                     miter.Not(ys.IdString(f"$assumption_off_{number}"), condition),
                     miter.Eq(ys.IdString(f"$assumption_equal_{number}"), ys.SigSpec(port), constant(value, port.width)))
    miter.addAssume(ys.IdString(f"$assumption_assume_{number}"), holds, always)

# Both copies' SRAMs write alike and read one address
if sram and sorted(sram_names["gold"]) != sorted(sram_names["gate"]):
    raise SystemExit("SRAMs without a partner")
for name in sram_names.get("gold", []):
    part = {}
    for copy in ("gold", "gate"):
        for label in ("write", "read", "address", "write_data"):
            wire = miter.wire(ys.IdString(f"\\{copy}.{name}.{label}"))
            if wire is None:
                raise SystemExit(f"no signal {copy}.{name}.{label}")
            part[copy, label] = ys.SigSpec(wire)
    same = {label: miter.Eq(ys.IdString(f"$sram_same_{label}_{name}"), part["gold", label], part["gate", label])
            for label in ("write", "address", "write_data")}
    written = miter.Or(ys.IdString(f"$sram_written_{name}"),
                       miter.Not(ys.IdString(f"$sram_gold_idle_{name}"), part["gold", "write"]),
                       miter.And(ys.IdString(f"$sram_write_same_{name}"), same["address"], same["write_data"]))
    both_read = miter.And(ys.IdString(f"$sram_both_read_{name}"), part["gold", "read"], part["gate", "read"])
    read = miter.Or(ys.IdString(f"$sram_one_address_{name}"),
                    miter.Not(ys.IdString(f"$sram_not_both_{name}"), both_read), same["address"])
    miter.addAssert(ys.IdString(f"$sram_write_enable_{name}"), same["write"], always)
    miter.addAssert(ys.IdString(f"$sram_write_{name}"), written, always)
    miter.addAssert(ys.IdString(f"$sram_read_{name}"), read, always)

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
      f"resets {' '.join(resets)}, {len(assumptions)} input assumptions, {len(sram_names.get('gold', []))} SRAMs, "
      f"{len(invariants)} invariants, registers equal: {registers_equal}")
run("check -assert")
run(f"write_rtlil {output}")
