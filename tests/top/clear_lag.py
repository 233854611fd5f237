#!/usr/bin/env python3
"""Counter clears of a lagging link"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import check  # noqa: E402


def say(text):
    print(f"[clear_lag] {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--link", type=int, default=1, help="the lagging link")
    parser.add_argument("--finds", required=True,
                        help="comma list, locked or unlocked, of what each counter clear after the traffic clear "
                             "must find the link")
    args = parser.parse_args()
    wanted = args.finds.split(",")
    if any(state not in ("locked", "unlocked") for state in wanted):
        say(f"FAIL: --finds takes locked and unlocked, not {args.finds}")
        return 1

    # Leave the timeline's own problems to the model check
    problems = []
    try:
        run = check.Run(args.outdir)
        timeline = check.Timeline(run, [])
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL: cannot read {args.outdir}: {error}")
        return 1
    if timeline.locks is None or not timeline.clears:
        say("FAIL: the run has no LED report or no clear")
        return 1
    link = args.link
    levels = timeline.locks[link]
    delay = timeline.delays[link]
    origin = timeline.clears[0]["time"]
    say(f"link {link} sends {delay / 1e6:.1f} us late; times in us after the traffic clear")

    # Each counter clear request, its global clear and the state of the link at the clear edge
    found = []
    served = set()
    say("request   clear   late  link at edge  restart due")
    for time_ps, kind, _link in timeline.events:
        if kind != "counter_clear" or time_ps <= origin:
            continue
        clear = next((clear for clear in timeline.clears
                      if clear["request"] == (time_ps, kind) and id(clear) not in served), None)
        served.add(id(clear))
        if clear is None or link not in clear["links"]:
            say(f"{(time_ps - origin) / 1e6:7.3f}  none")
            problems.append(f"the counter clear request at {time_ps / 1e6:.3f} us reached no chip of link {link}")
            continue
        edge = clear["links"][link][1]
        state = "locked" if check.level_at(levels, edge) else "unlocked"
        found.append(state)
        say(f"{(time_ps - origin) / 1e6:7.3f} {(edge - origin) / 1e6:7.3f} {(edge - time_ps) / 1e6:6.3f}  "
            f"{state:12}  {(edge + delay - origin) / 1e6:7.3f}")
    if found != wanted:
        problems.append(f"the clears find link {link} {','.join(found) or 'never'}, the scenario needs {args.finds}")

    # The restart frame that ends each wait after a reset
    for span in timeline.spans[link]:
        if span.cause in ("link reset", "core reset") and span.end_index is not None:
            edge = run.frames[link][span.end_index][0]
            kind = "global" if span.end_index in timeline.global_index[link] else "link"
            say(f"{span.cause} at {(span.event_ps - origin) / 1e6:.3f} us: the wait ends at the restart frame of "
                f"the {kind} clear at {(edge - origin) / 1e6:.3f} us, due at {(edge + delay - origin) / 1e6:.3f} us")

    for problem in problems:
        say(f"problem: {problem}")
    say("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
