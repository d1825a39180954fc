#!/usr/bin/env python3
# ============================================================================
# spares_used.py
# Final DEF copy with four spare cells put to use
# ============================================================================

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"{source}: no NETS section")
body = nets.group(2)


def connections(name):
    match = re.search(rf"^\s*- {re.escape(name)}((?:\s+\( \S+ \S+ \))*)", body, re.M)
    if not match:
        sys.exit(f"{source}: no net {name}")
    return match


def take_pin(net, instance, pin):
    global body
    match = connections(net)
    pins, count = re.subn(rf"\s+\( {re.escape(instance)} {pin} \)", "", match.group(1), count=1)
    if not count:
        sys.exit(f"{source}: no pin {instance}/{pin} on {net}")
    body = body[:match.start(1)] + pins + body[match.end(1):]


def add_pin(net, instance, pin):
    global body
    match = connections(net)
    body = body[:match.end(1)] + f" ( {instance} {pin} )" + body[match.end(1):]


# A functional net and one of its pins, the first of the section
first = re.search(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", body, re.M)
functional = first.group(1)
instance, pin = re.search(r"\( (\S+) (\S+) \)", first.group(2)).groups()
if instance.startswith("spare_") or instance == "PIN":
    sys.exit(f"{source}: the first net {functional} does not start with a functional cell pin")

# Group 0: an input of the NAND2 moved from the tie net to the functional net
take_pin("spare_0_low", "spare_0_nand2", "A")
add_pin(functional, "spare_0_nand2", "A")

# Group 1: the first inverter drives the buffer on a net of its own
take_pin("spare_1_low", "spare_1_buf", "A")
body += "    - spare_used_net ( spare_1_inv0 Y ) ( spare_1_buf A ) + USE SIGNAL ;\n"

# Group 2: a functional pin tied low by the group's TIELO
take_pin(functional, instance, pin)
add_pin("spare_2_low", instance, pin)

count = int(nets.group(1)) + 1
text = text[:nets.start()] + f"NETS {count} ;\n" + body + text[nets.end(2):]
open(target, "w").write(text)
print("spares_used.py: used spare_0_nand2 spare_1_buf spare_1_inv0 spare_2_tielo")
