#!/usr/bin/env python3
"""Commands and options of the layout scripts and constraints against OpenROAD's.

Usage: router_commands_check.py FILE...

Every command that the files call and every option written after it is looked up in OpenROAD: a command must
be in its command list, and an option in its help text for the command or, for a procedure without help, in
the procedure's body or in the body of a procedure that it calls. A command or option that only laypnr knows
must be called through tools/router_commands.tcl. Tcl's own commands are left out. Options given through a
variable ({*}$options) are not seen. Exits 1 on any finding, and 2 when a tool gives no answer.
"""

import os
import re
import subprocess
import sys
import tempfile

PROBE = r'''
set words [split [string trim [read [open $::env(PROBE_WORDS)]]] "\n"]
proc all_procs {ns} {
    set names [info procs ${ns}::*]
    foreach child [namespace children $ns] {
        lappend names {*}[all_procs $child]
    }
    return $names
}
set procs [dict create]
foreach name [all_procs ::] {
    dict set procs [namespace tail $name] $name
}
foreach word $words {
    if {![llength [info commands ::$word]] && ![llength [info commands $word]]} {
        continue
    }
    puts "@@COMMAND $word"
    catch {help $word}
    set qualified [namespace which $word]
    if {$qualified ne "" && [llength [info procs $qualified]]} {
        set body [info body $qualified]
        puts $body
        foreach callee [regexp -all -inline {[A-Za-z_][A-Za-z_0-9]*} $body] {
            if {[dict exists $procs $callee] && $callee ne [namespace tail $word]} {
                puts [info body [dict get $procs $callee]]
            }
        }
    }
}
puts "@@END"
'''

TOKEN = re.compile(r'\[|\]|;|\{|\}|"|[^\s\[\];{}"]+')


def calls(path):
    """(command, option, line) for every command at the head of a Tcl command and each -option after it."""
    text = open(path).read()
    text = re.sub(r'\\\n', ' ', text)
    for number, line in enumerate(text.split('\n'), 1):
        if line.lstrip().startswith('#'):
            continue
        stack = []
        current = None
        for token in TOKEN.findall(line):
            if token in ('[', '{'):
                stack.append(current)
                current = None
            elif token in (']', '}'):
                current = stack.pop() if stack else None
            elif token == ';':
                current = None
            elif token == '"':
                continue
            elif current is None:
                if re.fullmatch(r'[A-Za-z_][A-Za-z_0-9:]*', token):
                    current = token
                    yield token, None, number
                else:
                    current = '?'
            elif current != '?' and re.fullmatch(r'-[a-z][a-z_0-9]*', token):
                yield current, token, number


def probe(tool, words):
    with tempfile.TemporaryDirectory() as folder:
        words_file = os.path.join(folder, 'words.txt')
        script = os.path.join(folder, 'probe.tcl')
        open(words_file, 'w').write('\n'.join(sorted(words)) + '\n')
        open(script, 'w').write(PROBE)
        env = dict(os.environ, PROBE_WORDS=words_file)
        result = subprocess.run([tool, '-no_init', '-exit', script], env=env, capture_output=True, text=True,
                                timeout=300)
        if result.returncode != 0 or '@@END' not in result.stdout:
            print(f'{tool} gave no answer (exit {result.returncode}):\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
            sys.exit(2)
        known = {}
        current = None
        for line in result.stdout.splitlines(keepends=True):
            if line.startswith('@@END'):
                break
            if line.startswith('@@COMMAND '):
                current = line.split()[1]
                known[current] = ''
            elif current:
                known[current] += line
        return known


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    tcl = subprocess.run(['tclsh'], input='puts [info commands]', capture_output=True, text=True)
    builtins = set(tcl.stdout.split())
    if tcl.returncode != 0 or 'proc' not in builtins:
        print('tclsh gave no command list')
        return 2
    found = []
    for path in paths:
        found += [(command, option, path, number) for command, option, number in calls(path)]
    words = {command for command, _, _, _ in found if command not in builtins}
    openroad = probe('openroad', words)
    laypnr = probe('laypnr', words)
    findings = []
    checked = set()
    for command, option, path, number in found:
        if command in builtins or command not in laypnr:
            continue
        if command not in openroad:
            findings.append(f'{path}:{number}: {command} is not an OpenROAD command')
            continue
        checked.add(command)
        if option and not re.search(re.escape(option) + r'(?![a-z_0-9])', openroad[command]):
            findings.append(f'{path}:{number}: {command} {option} is not an OpenROAD option')
    for line in findings:
        print(line)
    print(f'{len(findings)} findings in {len(paths)} files, {len(checked)} commands looked up in OpenROAD')
    return 1 if findings else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
