"""Reader of the list of spare cells that a metal-only ECO wired into the function."""


def read(path):
    """Instance and (master, role) of each line 'INSTANCE MASTER ROLE'; lines starting with '#' are comments."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: not 'instance master role': {line.strip()}")
            name = words[0].replace("\\", "")
            if name in used:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            used[name] = (words[1], words[2])
    return used


def unmatched(used, masters):
    """Entries that name no spare_* instance of the design, or one of another master."""
    problems = []
    for name, (master, _) in sorted(used.items()):
        if not name.startswith("spare_"):
            problems.append(f"{name} is not a spare cell")
        elif name not in masters:
            problems.append(f"{name} is not in the design")
        elif masters[name] != master:
            problems.append(f"{name} is {masters[name]}, listed as {master}")
    return problems
