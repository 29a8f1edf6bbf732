s/^      if o\.kind = HEADER \& write\.op\.channel = o\.channel then$/      if o.kind = HEADER \& write.op.kind != HEADER \& write.op.channel = o.channel then/
