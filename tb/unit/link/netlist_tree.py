def flattened(modules, top):
    """Opens up the modules kept as hierarchy in a Yosys JSON netlist.

    Inner nets are numbered after the top's own bits, and the names of inner
    nets and cells are prefixed by the instance path.
    """
    cells, netnames = {}, {}
    next_bit = [1 + max([b for m in modules.values() for n in m["netnames"].values()
                         for b in n["bits"] if isinstance(b, int)] + [0])]

    def expand(module, mapping, prefix):
        def outer(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in mapping:
                mapping[bit] = next_bit[0]
                next_bit[0] += 1
            return mapping[bit]

        for name, net in module["netnames"].items():
            netnames.setdefault(prefix + name, {"bits": [outer(b) for b in net["bits"]],
                                                "hide_name": net.get("hide_name", 0)})
        for name, cell in module["cells"].items():
            connections = {port: [outer(b) for b in bits] for port, bits in cell["connections"].items()}
            inner = modules.get(cell["type"])
            if inner is not None and not inner.get("attributes", {}).get("blackbox"):
                inner_mapping = {}
                for port, bits in connections.items():
                    for inner_bit, bit in zip(inner["ports"][port]["bits"], bits):
                        if isinstance(inner_bit, int):
                            inner_mapping[inner_bit] = bit
                expand(inner, inner_mapping, f"{prefix}{name}.")
            else:
                cells[prefix + name] = dict(cell, connections=connections)

    expand(top, {b: b for n in top["netnames"].values() for b in n["bits"] if isinstance(b, int)}, "")
    return cells, netnames
