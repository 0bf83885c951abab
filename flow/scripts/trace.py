# Cone tracing through combinational logic
import collections


def is_register(inst):
    master = inst.getMaster()
    if master.isBlock():
        return True
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "GCLK")
               for mterm in master.getMTerms())


def _inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def _outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def fanin_macros(inst, pin_prefix, depth=12):
    """Macros whose outputs reach the named input pins of inst through logic alone."""
    found = set()
    seen = set()
    queue = collections.deque()
    for iterm in _inputs(inst):
        if iterm.getMTerm().getName().startswith(pin_prefix):
            queue.append((iterm.getNet(), 0))
    while queue:
        net, level = queue.popleft()
        if net.getId() in seen or level > depth:
            continue
        seen.add(net.getId())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if source.getMaster().isBlock():
                found.add(source.getName())
            elif not is_register(source):
                queue.extend((iterm.getNet(), level + 1) for iterm in _inputs(source))
    return found


def fanout_ports(iterm, depth=12):
    """Output ports that an instance pin reaches through logic alone."""
    ports = set()
    seen = set()
    queue = collections.deque([(iterm.getNet(), 0)])
    while queue:
        net, level = queue.popleft()
        if net is None or net.getId() in seen or level > depth:
            continue
        seen.add(net.getId())
        ports.update(bterm.getName() for bterm in net.getBTerms()
                     if bterm.getIoType() == "OUTPUT")
        for load in net.getITerms():
            if load.isInputSignal() and not is_register(load.getInst()):
                queue.extend((out.getNet(), level + 1) for out in _outputs(load.getInst()))
    return ports
