#!/bin/bash
# Fails unless every tool of this folder is installed.
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed on this machine"
    status=1
  fi
done
exit $status
