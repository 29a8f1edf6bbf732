s/^        if fetch\[s\]\.p\[i\]\.msg = m then fetch\[s\]\.p\[i\]\.discard := true; end;$/        if fetch[s].p[i].msg = m then fetch[s].p[i].discard := false; end;/
