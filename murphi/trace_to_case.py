#!/usr/bin/env python3
"""Turn a rumur counterexample trace into a directed test case for the top-level testbench."""

import re
import sys

EXPECT = {
    "link_status_sequenced": "status frames outside the sequence: the next good status frame restores "
                             "the credits and traffic resumes",
    "link_credit_delta": "cumulative credit totals: the next status frame restores the lost credits "
                         "and the host sends its rows",
    "link_rx_fifo_flush": "rows of acknowledged frames stay in the row FIFO across the rx reset and "
                          "every row gets its key in order",
    "link_epoch_at_rx": "rows carry their frame's epoch through the row FIFO and the parser drops "
                        "those of an old epoch, so no row is taken during a switch",
    "link_resume_at_wrap": "the resume row stays where the epoch began when the credit total wraps, so the "
                           "receiver still expects the host's next row and keys it",
    "link_credit_before_keys": "the first credit of a switch epoch waits until the key of every row parsed "
                               "before the switch is in a key frame, so the host resends from the first row "
                               "not parsed and each resent row is keyed under its own number",
    "pipeline_stale_done": "done bits are cleared when a slot is allocated, so no row is released "
                           "before its lookups finish and no slot has two owners",
    "pipeline_no_urgent_scrub": "a forced scrub read comes first in the port stage and at its bank, so "
                                "the scrubber sees the grant within 11 cycles of the read becoming pending",
    "pipeline_tight_bound": "worst case of the model: 27 cycles pass with rows held and none released, "
                            "never more",
    "pipeline_tight_scrub_bound": "worst case of the model: two offered scrub reads lose and the forced "
                                  "read is seen granted 11 cycles after the read became pending, never later",
    "pipeline_no_port_stage": "one lane of a port per group passes the port stage, so a return bus never "
                              "carries two words in a cycle",
}

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
VALUE = re.compile(r'^([A-Za-z_][\w\[\].]*):(.*)$')


def read_trace(path):
    steps = []
    state = {}
    current = None
    in_trace = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("Startstate"):
                in_trace = True
                current = ("start", {})
                continue
            if not in_trace:
                continue
            if line.startswith("End of the error trace"):
                break
            match = RULE.match(line)
            if match:
                params = dict(re.findall(r"(\w+): (\w+)", match.group(2)))
                current = (match.group(1), params)
                continue
            if line.startswith("----------"):
                if current is not None:
                    before = dict(state)
                    steps.append((current[0], current[1], before, dict(state)))
                current = None
                continue
            match = VALUE.match(line)
            if match and current is not None:
                state[match.group(1)] = match.group(2).strip()
    if not steps:
        sys.exit(f"{path}: no counterexample trace")
    error = ""
    with open(path) as log:
        text = log.read()
    found = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", text)
    if found:
        error = re.sub(r"\S+\.m:[\d.\-]+: ", "", found.group(1).strip())
    return steps[1:], error


def frame(state, channel, index):
    prefix = f"{channel}.slot[{index}]."
    fields = {key[len(prefix):]: value for key, value in state.items()
              if key.startswith(prefix) and value != "Undefined"}
    kind = fields.pop("kind", "?").replace("_FRAME", "").lower()
    names = ("seq", "ack", "retransmit", "epoch", "row", "count", "total", "locked")
    return kind + "".join(f" {name}={fields[name]}" for name in names if name in fields)


def link_case(steps):
    lines = []
    previous = {}
    for number, (rule, params, _, after) in enumerate(steps, 1):
        text = rule + "".join(f" {key}={value}" for key, value in params.items())
        for channel in ("to_card", "to_host"):
            used_before = int(previous.get(f"{channel}.used", "0"))
            used_after = int(after.get(f"{channel}.used", "0"))
            if "corrupted" in rule:
                continue
            if used_after > used_before:
                text += ": " + frame(after, channel, used_after - 1)
        if rule.endswith("replays") and ":" not in text:
            text += ": nothing resent, the frame was not kept"
        if "corrupted" in rule:
            channel = "to_card" if "card" in rule else "to_host"
            text += ": " + frame(previous, channel, 0) + " (CRC error)"
        lines.append(f"step {number}: {text}")
        previous = after
    return lines


def pipeline_case(steps):
    lines = []
    previous = {}
    arrived = 0
    released = 0
    for cycle, (_, params, _, after) in enumerate(steps, 1):
        events = []
        arrive = int(params.get("arrive", "0"))
        if after.get("p.tail") != previous.get("p.tail", "0"):
            events.append(f"row {arrived} arrives with {arrive} lookup(s)")
            arrived += 1
        if after.get("p.head") != previous.get("p.head", "0"):
            events.append(f"row {released} released")
            released += 1
        for key in sorted(k[:-len(".state")] for k in after
                          if k.startswith("p.lane[") and k.endswith(".state")):
            lane, context = re.findall(r"\[(\d+)\]", key)
            where = f"lane {lane} context {context}"
            old = previous.get(key + ".state", "FREE")
            new = after.get(key + ".state", "FREE")
            bank = after.get(key + ".bank", previous.get(key + ".bank"))
            if old == "FREE" and new == "READY":
                events.append(f"lookup slot {after.get(key + '.slot')} column {after.get(key + '.column')} "
                              f"enters {where}, first probe on bank {bank}")
            elif old == "READY" and new == "FLIGHT":
                events.append(f"{where} picks its probe of bank {bank}, granted")
            elif old == "READY" and new == "REPLAY":
                events.append(f"{where} picks its probe of bank {bank}, lost")
            elif old == "FLIGHT" and new == "READY":
                events.append(f"{where} probe returns, next probe on bank {bank}")
            elif old == "FLIGHT" and new == "FINISHED":
                events.append(f"{where} lookup ends")
            elif old == "FINISHED" and new == "FREE":
                events.append(f"result of slot {previous.get(key + '.slot')} column "
                              f"{previous.get(key + '.column')} from {where} written")
        scrub_bank = previous.get("p.scrub.bank", "0")
        if after.get("p.scrub.take") == "true" and previous.get("p.scrub.take") != "true":
            urgent = ", urgent" if after.get("p.scrub.urgent") == "true" else ""
            events.append(f"scrub read of bank {scrub_bank} chosen for lane 0, waited "
                          f"{previous.get('p.scrub.waited', '0')} cycles{urgent}")
        if after.get("p.scrub.state") == "ISSUED" and previous.get("p.scrub.state") != "ISSUED":
            outcome = "granted" if after.get("p.scrub.won") == "true" else "lost"
            events.append(f"lane 0 picks the scrub read of bank {scrub_bank}, {outcome}")
        lines.append(f"cycle {cycle}: " + ("; ".join(events) if events else "no event"))
        previous = after
    lines[-1] += "; the model's error is raised in this cycle"
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: trace_to_case.py RUN LOG OUTPUT")
    run, log, output = sys.argv[1:]
    steps, error = read_trace(log)
    model = "link" if run.startswith("link") else "pipeline"
    body = link_case(steps) if model == "link" else pipeline_case(steps)
    with open(output, "w") as case:
        case.write(f"# generated by murphi/trace_to_case.py from the counterexample of model run {run} "
                   f"(murphi/{model}.m, make -C murphi {run})\n")
        case.write(f"model error: {error}\n")
        case.write(f"design behaviour: {EXPECT[run]}\n")
        if model == "link":
            case.write("notes: sequence numbers and credit totals count modulo 4, so ack=3 before the "
                       "first frame means that nothing was acknowledged\n")
        else:
            case.write("notes: three lanes of two contexts (lanes 0 and 1 form port 0, lane 2 port 1), two "
                       "banks in one group, a granted probe returns 3 cycles after its pick and a lost one "
                       "is ready again 3 cycles after it, a scrub read is forced after 3 cycles pending; "
                       "a probe picked in a cycle reaches the arbiters one cycle later in the RTL\n")
        for line in body:
            case.write(line + "\n")


if __name__ == "__main__":
    main()
