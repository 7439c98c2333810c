#!/usr/bin/env python3
"""Write the [frozen] table of an ECO's sign-off configuration.

usage: frozen_except.py RECORD START KEEP... > FILE

RECORD is the ECO stage's list of the cells that it took out and put in.
The cells it took out are excepted from the placement check, and the
registers that it took out or put in from the clock-tree check, since the
tree is kept but for those sinks. Every other cell stays where it was.
"""

import sys


def quoted(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    record, start, *keep = sys.argv[1:]
    removed = []
    sinks = []
    with open(record) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 3 or words[0] not in ("added", "removed"):
                raise SystemExit(f"frozen_except: unread line in {record}: {line.strip()}")
            if words[0] == "removed":
                removed.append(words[1].replace("\\", ""))
            if words[-1] == "sink":
                sinks.append(words[1].replace("\\", ""))
    if not removed and not sinks:
        raise SystemExit(f"frozen_except: {record} lists no change")
    print(f"# Written by scripts/frozen_except.py from the ECO's record of the cells it")
    print(f"# took out and put in; regenerated with make md-frozen.")
    print("[frozen]")
    print(f'start = "{start}"')
    print("keep = [" + ", ".join(f'"{kind}"' for kind in keep) + "]")
    print(f"except = {quoted(sorted(set(removed) | set(sinks)))}")
    gates = [name for name in removed if name not in sinks]
    registers = [name for name in removed if name in sinks]
    print(f'reason = "the ECO removes {len(gates)} gates that drive nothing after the change and the '
          f'{len(registers)} registers that the patch drops; the clock tree loses those registers and gains '
          f'{len(sinks) - len(registers)} new ones as sinks"')


if __name__ == "__main__":
    main()
