#!/bin/bash
# ensure_swap.sh GIB: memory and swap together of at least GIB, with a swap file under /var/cache added when
# the machine is short. The detailed router peaked at 47.6 GB on this block at 8 threads (run route-3).
need=${1:-100}
file=/var/cache/tps_swap
memory=$(awk '/^MemTotal/ {print int($2 / 1048576)}' /proc/meminfo)
swap=$(awk '/^SwapTotal/ {print int($2 / 1048576)}' /proc/meminfo)
if [ $((memory + swap)) -ge "$need" ]; then
  echo "ensure_swap: $memory GiB of memory and $swap GiB of swap, at least $need GiB, none added"
  exit 0
fi

if [ -f $file ] && ! swapon --show=NAME --noheadings | grep -qx $file; then
  swapon $file && echo "ensure_swap: $file switched on again"
  swap=$(awk '/^SwapTotal/ {print int($2 / 1048576)}' /proc/meminfo)
  [ $((memory + swap)) -ge "$need" ] && exit 0
fi

size=$((need - memory - swap))
file=$file.$(date +%s)
echo "ensure_swap: $memory GiB of memory and $swap GiB of swap, adding $size GiB in $file"
if ! { fallocate -l ${size}G $file && chmod 600 $file && mkswap $file > /dev/null && swapon $file; }; then
  rm -f $file
  echo "ensure_swap: FAIL could not add swap; detailed routing needs $need GiB of memory and swap"
  exit 1
fi
swapon --show
