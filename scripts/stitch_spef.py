#!/usr/bin/env python3
"""Joins the top's and the clusters' parasitics on every net that crosses a cluster pin, as one network a net."""

import argparse
import sys


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def fail(self, number, text):
        sys.exit(f"stitch_spef: {self.path}:{number}: {text}")

    def read(self):
        section = "header"
        net = None
        block = None
        try:
            file = open(self.path)
        except OSError as error:
            sys.exit(f"stitch_spef: {error}")
        with file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    section = "nets"
                    net = {"name": words[1], "conn": [], "cap": [], "res": []}
                    block = None
                elif key == "*CONN":
                    block = "conn"
                elif key == "*CAP":
                    block = "cap"
                elif key == "*RES":
                    block = "res"
                elif key == "*END":
                    if net is None:
                        self.fail(number, "*END outside a net")
                    self.nets.append(net)
                    net = None
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                elif section == "names":
                    if len(words) != 2:
                        self.fail(number, "name map line not understood")
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append(line.rstrip("\n"))
                elif net is not None and block == "conn" and key in ("*P", "*I"):
                    net["conn"].append(words)
                elif net is not None and block == "cap" and len(words) in (3, 4):
                    net["cap"].append(words[1:])
                elif net is not None and block == "res" and len(words) == 4:
                    net["res"].append(words[1:])
                else:
                    self.fail(number, "line not understood")
        if net is not None:
            self.fail(number, "last net has no *END")

    def name(self, word):
        """A node or pin with its name map index resolved."""
        head, colon, tail = word.partition(":")
        if head.startswith("*"):
            if head not in self.names:
                sys.exit(f"stitch_spef: {self.path}: {head} is not in the name map")
            head = self.names[head]
        return head + colon + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cluster", action="append", required=True, metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    top = Spef(options.top)
    clusters = {}
    files = {}
    for item in options.cluster:
        instance, _, path = item.partition("=")
        if path not in files:
            files[path] = Spef(path)
        clusters[instance] = files[path]

    # cluster nets by the port they reach
    port_nets = {}
    for path, spef in files.items():
        found = {}
        for net in spef.nets:
            ports = [words[1] for words in net["conn"] if words[0] == "*P"]
            if len(ports) > 1:
                sys.exit(f"stitch_spef: {path}: net {spef.name(net['name'])} reaches ports {' '.join(ports)}")
            if ports:
                found[ports[0]] = net
        port_nets[path] = found

    stitched = []
    unused = set()
    for net in top.nets:
        name = top.name(net["name"])
        pins = []
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            instance, _, port = top.name(words[1]).partition(":")
            if instance in clusters:
                pins.append((words[1], instance, port))
        if pins:
            stitched.append(join(top, net, name, pins, clusters, port_nets, unused))

    with open(options.out, "w") as file:
        file.write("\n".join(top.header) + "\n\n*PORTS\n" + "\n".join(top.ports) + "\n")
        for text in stitched:
            file.write("\n" + text)
    print(f"stitch_spef: {len(stitched)} nets across cluster pins written to {options.out}")
    if unused:
        print(f"stitch_spef: pins with no net inside: {' '.join(sorted(unused))}")


def join(top, net, name, pins, clusters, port_nets, unused):
    conn = []
    caps = {}
    res = []

    def ground(owned, words, rename):
        # coupling to other nets is grounded, as the timer does by default
        first = rename(words[0])
        if len(words) == 2:
            caps[first] = caps.get(first, 0.0) + float(words[1])
            return
        second = rename(words[1])
        node = first if owned(words[0]) else second
        caps[node] = caps.get(node, 0.0) + float(words[2])

    # top half, with each cluster pin as an inner node
    joints = {}
    for index, (word, instance, port) in enumerate(pins):
        joints[word] = f"{name}:{900000 + index}"

    def top_name(word):
        return joints.get(word) or top.name(word)

    top_own = {words[1] for words in net["conn"]}
    for words in net["conn"]:
        if words[1] in joints:
            continue
        conn.append(" ".join([words[0], top.name(words[1])] + words[2:]))

    def top_owned(word):
        return word in top_own or word.split(":")[0] == net["name"]

    for words in net["cap"]:
        ground(top_owned, words, top_name)
    for words in net["res"]:
        res.append((top_name(words[0]), top_name(words[1]), words[2]))

    # cluster halves
    for index, (word, instance, port) in enumerate(pins):
        spef = clusters[instance]
        inner_net = port_nets[spef.path].get(port)
        if inner_net is None:
            # A port that nothing inside uses has no net of its own. A load left out here shows in the annotation check.
            unused.add(f"{instance}/{port}")
            continue
        own = {words[1] for words in inner_net["conn"]}
        offset = 1000000 * (index + 1)

        def cluster_name(word, spef=spef, inner_net=inner_net, instance=instance, port=port, offset=offset, joint=word):
            if word == port:
                return joints[joint]
            head, colon, tail = word.partition(":")
            if head == inner_net["name"] and tail.isdigit():
                return f"{name}:{offset + int(tail)}"
            return f"{instance}/{spef.name(word)}"

        def cluster_owned(word, own=own, inner_net=inner_net):
            return word in own or word.split(":")[0] == inner_net["name"]

        for words in inner_net["conn"]:
            if words[0] == "*P":
                continue
            conn.append(" ".join([words[0], cluster_name(words[1])] + words[2:]))
        for words in inner_net["cap"]:
            ground(cluster_owned, words, cluster_name)
        for words in inner_net["res"]:
            res.append((cluster_name(words[0]), cluster_name(words[1]), words[2]))

    total = sum(caps.values())
    lines = [f"*D_NET {name} {total:.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps.items(), 1)]
    lines += ["*RES"] + [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(res, 1)]
    lines += ["*END", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
