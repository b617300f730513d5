import argparse
import re
import sys
from pathlib import Path

CHECK = {"max": "setup", "min": "hold"}


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def session_failure(log):
    if not log.is_file():
        return f"no log {log}"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("input paths: FAIL, ")]
    if lines:
        return lines[-1][len("input paths: FAIL, "):]
    return f"no port table, so the session crashed or timed out (see {log})"


def read_session(work, session, misses):
    mode, corner = session.split(".")
    table = work / f"{session}.ports.tsv"
    if not table.is_file():
        misses.append(f"{mode} {corner}: {session_failure(work / f'{session}.log')}")
        return None
    lines = table.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if len(header) != 6 or header[0] != "#" or header[1:3] != [mode, corner] or header[3] not in CHECK:
        misses.append(f"{table}:1 cannot be read: {lines[0] if lines else ''!r}")
        return None
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            misses.append(f"{table}:{number} cannot be read: {line!r}")
            continue
        port, group, slack, check, endpoint, status = fields
        if status == "timed":
            try:
                slack = float(slack)
            except ValueError:
                misses.append(f"{table}:{number} has no slack: {line!r}")
                continue
        elif slack != "-":
            misses.append(f"{table}:{number} cannot be read: {line!r}")
            continue
        rows.append((port, group, slack, check, endpoint, status))
    if not rows:
        misses.append(f"{table} lists no port")
        return None
    return {"mode": mode, "corner": corner, "side": header[3], "parasitics": header[4], "odb": header[5], "rows": rows}


def main():
    parser = argparse.ArgumentParser(description="Summary of the buffered input paths over modes and corners.")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--sessions", required=True, nargs="+", help="mode.corner, for example func.slow")
    args = parser.parse_args()

    misses = []
    sessions = [read_session(args.work, session, misses) for session in args.sessions]
    sessions = [session for session in sessions if session]

    # TABLE
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'group':<13} {'ports':>5} {'slack_ns':>9}  endpoint")
    worst = {}
    ports = set()
    for session in sessions:
        mode, corner, check = session["mode"], session["corner"], CHECK[session["side"]]
        groups = {}
        for row in session["rows"]:
            groups.setdefault(row[1], []).append(row)
            ports.add(row[0])
        for group in sorted(groups, key=natural):
            rows = groups[group]
            timed = [row for row in rows if row[5] == "timed"]
            untimed = [row for row in rows if row[5] != "timed"]
            lead = f"{mode:<6} {corner:<6} {check:<6} {group:<13} {len(rows):>5}"
            if timed:
                port, _, slack, path_check, endpoint, _ = min(timed, key=lambda row: row[2])
                mark = "  VIOLATED" if slack < 0 else ""
                print(f"{lead} {slack:>9.3f}  {endpoint} ({path_check}, from {port}){mark}")
                if slack < 0:
                    misses.append(f"{mode} {corner}: {group} {check} slack {slack:.3f} ns from {port} to {endpoint}")
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, mode, group)
            for reason in sorted({row[5] for row in untimed}):
                names = [row[0] for row in untimed if row[5] == reason]
                shown = names[0] if len(names) == 1 else f"{len(names)} ports"
                if reason == "miss":
                    print(f"{lead} {'-':>9}  no timed path, but nothing holds {shown} (miss)")
                    misses.extend(f"{mode} {corner}: {name} has no timed {check} path" for name in names)
                else:
                    print(f"{lead} {'-':>9}  no timed path ({reason})")

    # VERDICT
    parasitics = sorted({session["parasitics"] for session in sessions})
    if sessions and not worst:
        misses.append("no buffered input has a timed path in any session")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        more = f", and {len(misses) - 1} more" if len(misses) > 1 else ""
        print(f"input-paths: FAIL, {misses[0]}{more}")
        return 1
    figures = ", ".join(f"worst {check} {worst[check][0]:+.3f} ns ({worst[check][1]} {worst[check][2]})"
                        for check in ("setup", "hold") if check in worst)
    note = ""
    if "extracted" not in parasitics or len(parasitics) > 1:
        note = ", not a sign-off figure"
    print(f"input-paths: PASS, {len(ports)} buffered inputs in {len(sessions)} sessions, {figures}, "
          f"{' and '.join(parasitics)} parasitics{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
