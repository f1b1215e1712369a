from pathlib import Path


def read_table(path: Path):
    """Port slack table of the scratch top: {port: (direction, setup, hold)}, None where untimed."""
    table = {}
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        port, direction, setup, hold = line.split()
        if port in ("VPWR", "VGND"):
            continue
        table[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return table
