"""Copy SystemVerilog sources with every module, package and interface that they declare renamed by a prefix.

    python3 lp/rename_modules.py PREFIX OUT_DIR FILE...

Each FILE is written to OUT_DIR under its own name, in which every identifier that names a module, package or
interface declared in one of the files gets PREFIX: the declarations, the instantiations, the package imports and
the package-scoped names. Comments and strings are left as they are, and so are names declared elsewhere (the
memory macros' and the clock gate's models), so that two copies of one design can be simulated side by side. The
list of the written files, in the order given, goes to OUT_DIR/files.f.
"""

import os
import re
import sys

# Comments and strings are kept whole; identifiers are looked up. Escaped identifiers and system names pass.
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|\\\S+|\$[A-Za-z0-9_$]+|`[A-Za-z_][A-Za-z0-9_$]*'
                   r'|[A-Za-z_][A-Za-z0-9_$]*', re.S)
DECLARATION = re.compile(r'\b(?:module|macromodule|package|interface)\s+(?:(?:static|automatic)\s+)?'
                         r'([A-Za-z_][A-Za-z0-9_$]*)')


def strip(text):
    """The text with comments and strings blanked, for finding declarations."""
    return TOKEN.sub(lambda m: ' ' if m.group(0).startswith(('//', '/*', '"')) else m.group(0), text)


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    prefix, out_dir, files = argv[1], argv[2], argv[3:]
    if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', prefix):
        sys.exit(f'rename_modules: bad prefix {prefix!r}')
    bases = [os.path.basename(path) for path in files]
    if len(set(bases)) != len(bases):
        sys.exit('rename_modules: two files have the same name')
    texts = [open(path).read() for path in files]
    names = set()
    for text in texts:
        names.update(DECLARATION.findall(strip(text)))
    if not names:
        sys.exit('rename_modules: no module, package or interface declared')

    def rename(match):
        word = match.group(0)
        return prefix + word if word in names else word

    os.makedirs(out_dir, exist_ok=True)
    written = []
    for base, text in zip(bases, texts):
        out = os.path.join(out_dir, base)
        with open(out, 'w') as handle:
            handle.write(TOKEN.sub(rename, text))
        written.append(out)
    with open(os.path.join(out_dir, 'files.f'), 'w') as handle:
        handle.write(''.join(path + '\n' for path in written))
    print(f'rename_modules: {len(names)} names prefixed with {prefix} in {len(files)} files under {out_dir}')


if __name__ == '__main__':
    main(sys.argv)
