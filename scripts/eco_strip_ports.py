#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Copies a netlist with some output ports of its top turned into wires.')
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r'module\s+' + re.escape(args.top) + r'\s*\((.*?)\);', text, re.S)
    if not head:
        sys.exit(f'no module {args.top} in {args.netlist}')
    names = [name.strip() for name in head.group(1).split(',')]
    end = text.index('endmodule', head.end())
    body = text[head.end():end]
    for port in args.port:
        if port not in names:
            sys.exit(f'{args.top} has no port {port}')
        body, count = re.subn(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', r'wire\1' + port + ';', body)
        if count != 1:
            sys.exit(f'output {port} of {args.top} is not declared once')
    kept = [name for name in names if name not in args.port]
    text = text[:head.start()] + f'module {args.top}(' + ', '.join(kept) + ');' + body + text[end:]
    with open(args.out, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    main()
