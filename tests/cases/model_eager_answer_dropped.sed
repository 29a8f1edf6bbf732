/^function AdmitEager/,/^end;/{
s/^  if replyQueue\.valid then$/  if false then/
s/^\( *\)Answer(\(.*\));$/\1if !replyQueue.valid then Answer(\2); end;/
}
