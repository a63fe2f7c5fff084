# Miter of a unit and its mutant, run by Yosys: yosys -y tests/formal/mutant_miter.py
# MITER_TOP unit, MITER_DESIGN and MITER_MUTANT source lists, MITER_RESETS inputs held at 0
# in the first cycle, MITER_OUT the RTLIL file to write. MITER_INVARIANTS (optional) holds
# lines "ENABLE LEFT RIGHT" of the unit's signals, each claimed in both copies in every cycle
# from the second cycle on as ENABLE -> LEFT == RIGHT, and MITER_REGISTERS_EQUAL=1 claims every flip-flop equal to its
# partner in every cycle.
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

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# Both copies, read apart because their modules share names
for copy, files in (("gold", design_files), ("gate", mutant_files)):
    run(f"read_slang --top {top} --ignore-assertions {files}")
    run(f"hierarchy -top {top}")
    run("proc")
    run("flatten")
    run("chformal -remove")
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

print(f"miter: {len(flops['gold'])} flip-flop bits in each copy, resets {' '.join(resets)}, "
      f"{len(invariants)} invariants, registers equal: {registers_equal}")
run("check -assert")
run(f"write_rtlil {output}")
