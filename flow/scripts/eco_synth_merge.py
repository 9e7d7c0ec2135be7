#!/usr/bin/env python3
"""Synthesized netlist of release 1.1 for sign-off.

The ECO keeps release 1.0's cells for every module whose RTL the patch leaves
unchanged, so the netlist that sign-off holds the layout to takes those modules
from release 1.0's synthesis, and the changed ones (those defined in the files
that the RTL patch touches) from the synthesis of the patched RTL. Both
netlists come from the flow's synthesis with the same settings, hierarchy kept.

The script stops with an error, and writes nothing, when the two netlists do
not hold the same modules, when a module kept from release 1.0 has another
port list in the patched netlist, or when a changed file defines no module of
the netlists.

usage: eco_synth_merge.py --base 1_2_yosys.v --patched 1_2_yosys.v
                          --patch eco/rtl.patch --rtl-dir build/eco/src/rtl --out merged.v
"""
import argparse
import os
import re
import sys

MODULE = re.compile(r'^module\s+(\S+)\s*\((.*?)\);', re.M | re.S)
HDLNAME = re.compile(r'\(\*\s*hdlname\s*=\s*"([^"]+)"\s*\*\)')
PATCHED_FILE = re.compile(r'^diff --git a/(\S+) b/\S+$', re.M)
RTL_MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)


def fail(message):
    sys.exit(f'eco_synth_merge: {message}')


def modules(path):
    """Modules of a netlist in order: name -> (RTL name, port list, text with its attributes)."""
    text = open(path).read()
    found = {}
    order = []
    start = 0
    for end in re.finditer(r'^endmodule\s*$', text, re.M):
        chunk = text[start:end.end()] + '\n'
        start = end.end() + 1
        header = MODULE.search(chunk)
        if not header:
            fail(f'{path}: a module without a header before offset {end.start()}')
        name = header.group(1)
        hdl = HDLNAME.search(chunk[:header.start()])
        rtl_name = hdl.group(1) if hdl else name
        ports = ' '.join(header.group(2).split())
        if name in found:
            fail(f'{path}: module {name} defined twice')
        found[name] = (rtl_name, ports, chunk.lstrip('\n'))
        order.append(name)
    if not order:
        fail(f'{path}: no module')
    if text[start:].strip():
        fail(f'{path}: text after the last endmodule')
    return found, order, text[:text.find(found[order[0]][2][:40])]


def changed_modules(patch, rtl_dir):
    names = set()
    files = PATCHED_FILE.findall(open(patch).read())
    if not files:
        fail(f'{patch}: no patched file')
    for rel in files:
        path = os.path.join(rtl_dir, os.path.basename(rel))
        if not os.path.isfile(path):
            fail(f'{path}: patched file not found')
        defined = RTL_MODULE.findall(open(path).read())
        if not defined:
            fail(f'{path}: defines no module')
        names.update(defined)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--rtl-dir', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base, _, _ = modules(args.base)
    patched, order, preamble = modules(args.patched)
    if set(base) != set(patched):
        fail('the netlists differ in modules: '
             + ', '.join(sorted(set(base) ^ set(patched))))
    changed = changed_modules(args.patch, args.rtl_dir)
    used = {patched[name][0] for name in order} & changed
    if used != changed:
        fail('changed RTL modules missing from the netlists: ' + ', '.join(sorted(changed - used)))

    parts = [preamble]
    kept = taken = 0
    for name in order:
        rtl_name, ports, text = patched[name]
        if rtl_name in changed:
            parts.append(text)
            taken += 1
        else:
            base_rtl, base_ports, base_text = base[name]
            if base_rtl != rtl_name or base_ports != ports:
                fail(f'module {name}: ports or RTL name differ between the netlists')
            parts.append(base_text)
            kept += 1
    with open(args.out + '.tmp', 'w') as out:
        out.write('\n'.join(part.rstrip('\n') + '\n' for part in parts))
    os.replace(args.out + '.tmp', args.out)
    print(f'eco_synth_merge: {taken} modules from the patched synthesis '
          f'({", ".join(sorted(changed))}), {kept} from release 1.0\'s')


if __name__ == '__main__':
    main()
