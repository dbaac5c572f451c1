import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, top=None):
        self.module = None
        self.ports = {}          # name: (direction, width)
        self.instances = {}      # name: (master, {pin: net})
        self.aliases = {}
        self._read(path, top)
        self._index()

    def _read(self, path, top):
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        found = False
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            name = words[position + 1]
            end = words.index("endmodule", position)
            if top is None or name == top:
                self.module = name
                self._module(words[position + 2:end])
                found = True
                break
            position = end + 1
        if not found:
            raise ValueError(f"no module {top or ''} in {path}")

    def _module(self, words):
        statements = []
        current = []
        depth = 0
        for word in words:
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            if word == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(word)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                width = 1
                rest = statement[1:]
                if rest and rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        self.ports[name] = (head, width)
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equal = statement.index("=")
                left = self._net(statement[1:equal])
                right = self._net(statement[equal + 1:])
                self.aliases.setdefault(left, []).append(right)
            else:
                self._instance(statement)

    def _instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = statement[position]
        pins = {}
        body = statement[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                expression = body[start + 1:end]
                if expression and "{" not in expression:
                    pins[pin] = self._net(expression)
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    @staticmethod
    def _net(words):
        if len(words) == 1:
            return words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        return " ".join(words)

    def _index(self):
        # Nets joined by assign statements are one node.
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, rights in self.aliases.items():
            for right in rights:
                a, b = find(left), find(right)
                if a != b:
                    parent[a] = b
        self.root = {}
        for net in parent:
            self.root[net] = find(net)
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.node(net), []).append((name, pin))
        self.port_bits = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
            for bit in bits:
                self.port_bits.setdefault(self.node(bit), []).append((bit, direction))

    def node(self, net):
        return self.root.get(net, net)

    def pins_on(self, net):
        return self.loads.get(self.node(net), [])

    def ports_on(self, net):
        return self.port_bits.get(self.node(net), [])

    def master_pins(self, name):
        return set(self.instances[name][1])
