/^procedure HeadLoad/,/^end;/{
/^  ReturnEjectCredit(v);$/d
}
/^  rule "top steers flit to slice"$/,/^  end;$/{
s/^    undefine head\[v\]\.flit;$/&\n    ReturnEjectCredit(v);/
}
