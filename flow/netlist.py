import re

# Flat structural Verilog as Yosys writes it (write_verilog -noattr -noexpr):
# one module, cell instances with named pins, and assign statements between
# single bits.
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-Fxz]+)|(\S)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def bit_name(text):
    """One net bit, without the escape of a Verilog name."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.cells = {}      # name -> (master, {pin: net})
        self.aliases = {}    # net -> net it is assigned from
        for match in ASSIGN.finditer(body):
            self.aliases[bit_name(match.group(1))] = bit_name(match.group(2))
        body = ASSIGN.sub("", body)
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), bit_name(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            connections = {}
            for pin in PIN.finditer(pins):
                value = pin.group(2)
                # buses of macros are kept as written
                connections[pin.group(1)] = value if value.startswith("{") else bit_name(value)
            self.cells[name] = (master, connections)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net
