#!/usr/bin/env python3
# ============================================================================
# break_chains.py : partition netlist with four chains broken
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def statement(text, instance):
    """Span of an instance statement, escaped name or plain."""
    for name in (f"\\{instance.name} ", f"{instance.name} "):
        pattern = re.escape(instance.master) + r"\s+" + re.escape(name) + r"\s*\(.*?\);"
        match = re.search(pattern, text, flags=re.S)
        if match:
            return match.start(), match.end()
    raise SystemExit(f"break_chains: {instance.name} not found in the netlist text")


def connection(body, pin):
    match = re.search(r"\.%s\((\\\S+\s|[^()\s]*)\s*\)" % pin, body)
    if not match:
        raise SystemExit(f"break_chains: no .{pin}() in {body[:80]}")
    return match


def edit(text, instance, change):
    start, end = statement(text, instance)
    return text[:start] + change(text[start:end]) + text[end:]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    module = scan_shift.read_netlist(source)["d2drx_chan"]
    chains = scan_shift.trace_level(module, {})
    for chain in chains:
        if chain.error:
            raise SystemExit(f"break_chains: chain {chain.index} of {source} is already broken: {chain.error}")
    instances = {instance.name: instance for instance in module.instances}

    # Chain 3: one SI moved onto the flop's own D net
    wrong_net = instances[chains[3].flops[len(chains[3].flops) // 2]]

    def move_si(body):
        data = connection(body, "D").group(1)
        scan = connection(body, "SI")
        return body[:scan.start()] + f".SI({data})" + body[scan.end():]

    text = edit(text, wrong_net, move_si)

    # Chain 5: one SE tied low, so that flop captures its functional input
    tied = instances[chains[5].flops[len(chains[5].flops) // 3]]

    def tie_se(body):
        enable = connection(body, "SE")
        return body[:enable.start()] + ".SE(1'b0)" + body[enable.end():]

    text = edit(text, tied, tie_se)

    # Chain 0: one falling-edge flop swapped for its rising-edge twin
    swapped = instances[chains[0].flops[len(chains[0].flops) // 2]]
    if not swapped.master.startswith("SDFL"):
        raise SystemExit(f"break_chains: {swapped.name} of chain 0 is a {swapped.master}")
    text = edit(text, swapped, lambda body: body.replace("SDFL", "SDFH", 1))

    # Chain 7: the core_clk mux kept on the functional clock in shift
    select = instances["u_cclk_mux/u_select"]

    def functional_clock(body):
        mode = connection(body, "B2")
        return body[:mode.start()] + ".B2(1'b0)" + body[mode.end():]

    text = edit(text, select, functional_clock)

    Path(target).write_text(text)
    print(f"chain 3: SI of {wrong_net.name} on its D net")
    print(f"chain 5: SE of {tied.name} tied low")
    print(f"chain 0: {swapped.name} made {swapped.master.replace('SDFL', 'SDFH')}")
    print(f"chain 7: test_mode of {select.name} tied low")


if __name__ == "__main__":
    main()
