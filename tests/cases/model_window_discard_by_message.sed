s/^  ENTRIES: 1;/  ENTRIES: 2;/
s/^    if !f\.discard then$/    if !message[f.msg].reread | Granted(f.msg) then/
