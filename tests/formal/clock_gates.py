# Kit clock gates taken as flip-flop enables, for the proofs' Yosys scripts

from pyosys import libyosys as ys


def bit_name(bit):
    if bit.wire is None:
        return ("constant", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def gates_as_enables(module, copy, clock_gate):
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
