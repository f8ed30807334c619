#!/usr/bin/env python3
"""Register handshake trace events"""

import argparse
import sys

WATCHED = {
    "clk": "handshake_proof.clk",
    "clk_csr": "handshake_proof.clk_csr",
    "rst_n": "handshake_proof.rst_n",
    "rst_csr_n": "handshake_proof.rst_csr_n",
    "rst": "handshake_proof.rst",
    "rst_csr": "handshake_proof.rst_csr",
    "rst_csr_core": "handshake_proof.rst_csr_core",
    "csr_req": "handshake_proof.csr_req",
    "csr_we": "handshake_proof.csr_we",
    "csr_addr": "handshake_proof.csr_addr",
    "csr_wdata": "handshake_proof.csr_wdata",
    "csr_ack": "handshake_proof.csr_ack",
    "csr_rdata": "handshake_proof.csr_rdata",
    "req_q": "handshake_proof.core_req",
    "req_sync": "handshake_proof.u_csr_regs.req_sync",
    "access": "handshake_proof.u_csr_regs.access",
    "ack_q": "handshake_proof.core_ack",
    "ack_sync": "handshake_proof.u_csr_front.ack_sync",
    "read_value": "handshake_proof.u_csr_regs.read_value",
    "core_we": "handshake_proof.core_we",
    "core_word": "handshake_proof.core_word",
    "core_wdata": "handshake_proof.core_wdata",
    "scratch": "handshake_proof.u_csr_regs.scratch_q",
    "watched": "handshake_proof.watched",
}


def read_vcd(path):
    """Return the value of every watched signal at every step of a trace."""
    codes = {}
    scope = []
    values = {}
    snapshots = {}
    step_name = None
    with open(path) as vcd:
        tokens = iter(vcd.read().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            scope.append(next(tokens))
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            next(tokens)
            next(tokens)
            code = next(tokens)
            name = next(tokens)
            full = ".".join(scope + [name])
            if name == "smt_step":
                step_name = full
            codes.setdefault(code, []).append(full)
        elif token.startswith("#"):
            if values:
                snapshots[values[step_name]] = dict(values)
        elif token[0] in "01xz" and len(token) > 1 and token[1:] in codes:
            for name in codes[token[1:]]:
                values[name] = token[0]
        elif token[0] == "b":
            code = next(tokens)
            for name in codes.get(code, []):
                values[name] = token[1:]
    if values:
        snapshots[values[step_name]] = dict(values)
    if step_name is None:
        sys.exit(f"trace_events: {path} has no smt_step")
    return [snapshots[key] for key in sorted(snapshots, key=lambda text: int(text, 2))]


def value(step, signal):
    text = step.get(WATCHED[signal])
    if text is None:
        return None
    if "x" in text or "z" in text:
        sys.exit(f"trace_events: {WATCHED[signal]} is {text}, a trace from the solver has no unknown values")
    return int(text, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    for signal in ("clk", "clk_csr", "access", "req_q"):
        if value(steps[0], signal) is None:
            sys.exit(f"trace_events: {args.vcd} has no {WATCHED[signal]}")

    clk_count = 0
    csr_count = 0
    previous = None
    print(f"{'step':>4} {'clk':>4} {'csr':>4}  event")
    for index, step in enumerate(steps):
        events = []
        clk_edge = previous is not None and value(step, "clk") and not value(previous, "clk")
        csr_edge = previous is not None and value(step, "clk_csr") and not value(previous, "clk_csr")
        if clk_edge:
            clk_count += 1
            if value(previous, "access"):
                address = value(previous, "core_word") * 4
                if value(previous, "core_we"):
                    text = f"core carries out a write of {value(previous, 'core_wdata'):08x} to {address:#04x}"
                else:
                    text = f"core carries out a read of {address:#04x}"
                text += f" (rdata_q {value(previous, 'read_value'):08x}"
                text += f", SCRATCH {value(step, 'scratch'):08x})"
                if value(previous, "rst"):
                    text += " in the core reset"
                events.append(text)
        if csr_edge:
            csr_count += 1
        if previous is not None:
            for signal, rise, fall in (
                ("rst_n", "rst_n released", "rst_n asserted"),
                ("rst_csr_n", "rst_csr_n released", "rst_csr_n asserted"),
                ("rst", "core reset acts", "core reset ends"),
                ("rst_csr", "front-end reset acts", "front-end reset ends"),
                ("rst_csr_core", "register-port reset acts in the core", "register-port reset ends in the core"),
                ("csr_req", "csr_req rises", "csr_req falls"),
                ("req_q", "req_q rises", "req_q falls"),
                ("req_sync", "req_sync rises", "req_sync falls"),
                ("ack_q", "ack_q rises", "ack_q falls"),
                ("ack_sync", "ack_sync rises", "ack_sync falls"),
                ("csr_ack", "csr_ack rises", "csr_ack falls"),
            ):
                now = value(step, signal)
                before = value(previous, signal)
                if now is None or now == before:
                    continue
                text = rise if now else fall
                if signal == "csr_req" and now:
                    text += f" ({'write' if value(step, 'csr_we') else 'read'} of {value(step, 'csr_addr'):#04x}"
                    text += f", data {value(step, 'csr_wdata'):08x})" if value(step, "csr_we") else ")"
                if signal == "csr_ack" and now:
                    text += f" (csr_rdata {value(step, 'csr_rdata'):08x})"
                if signal == "req_q" and now and value(step, "watched"):
                    text += " (the watched access)"
                events.append(text)
        if events or index == 0:
            mark = ("clk" if clk_edge else "") + ("csr" if csr_edge else "")
            print(f"{index:>4} {clk_count:>4} {csr_count:>4}  {mark:<4} " + "; ".join(events or ["start"]))
        previous = step
    print(f"trace_events: {len(steps)} steps, {clk_count} clk edges, {csr_count} clk_csr edges")


if __name__ == "__main__":
    main()
