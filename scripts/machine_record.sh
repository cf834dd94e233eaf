#!/bin/bash
# MACHINE RECORD
# Writes what a build's results may depend on, beyond the checkout: the processor and its flags,
# the logical CPUs in this process's affinity mask, memory, kernel, the C library and the
# CPU-specific routines that its loader selects, the environment settings that the trials of the
# rebuild record vary, the version and SHA-256 of every tool binary that the flow and the sign-off
# command call (and of the shared libraries that OpenROAD loads), and a digest of the kit's and the
# flow's files that the stages read.
#
#   scripts/machine_record.sh BUILD_DIR
#
# The record is BUILD_DIR/machine/SHA.txt, named by the digest of its content, so that every
# machine that ran a stage of the build keeps its record; BUILD_DIR/machine.txt is a copy of the
# latest, and the script prints its digest. Only stable facts go in (no free memory, load or date),
# so that one machine in one state writes the same record each time. A fact that cannot be read is
# written as 'unread', never left out.
set -u
if [ $# -ne 1 ]; then echo "usage: $0 BUILD_DIR" >&2; exit 2; fi
build=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
ldso=/lib64/ld-linux-x86-64.so.2
mkdir -p "$build/machine" || exit 2

sum() { sha256sum "$1" 2>/dev/null | cut -c1-64 || echo unread; }
# Digest of a folder: the SHA-256 of the sorted list of its files' sums and paths.
tree_sum() {
  [ -d "$1" ] || { echo unread; return; }
  (cd "$1" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum) | sha256sum | cut -c1-64
}
version() { timeout 20 "$@" 2>&1 < /dev/null | head -1 | tr -s ' \t' ' '; }
cpuinfo() { awk -F': *' -v key="$1" '$1 ~ "^"key"[ \t]*$" {print $2; exit}' /proc/cpuinfo; }

record=$(mktemp)
{
  echo "# machine record (scripts/machine_record.sh)"
  echo "[processor]"
  echo "model: $(cpuinfo 'model name')"
  echo "vendor, family, model, stepping: $(cpuinfo vendor_id), $(cpuinfo 'cpu family'), $(cpuinfo model), $(cpuinfo stepping)"
  echo "microcode: $(cpuinfo microcode)"
  echo "cache size: $(cpuinfo 'cache size')"
  echo "flags: $(cpuinfo flags)"
  echo "logical CPUs online: $(getconf _NPROCESSORS_ONLN)"
  echo "affinity mask: $(awk '/^Cpus_allowed_list/ {print $2}' /proc/self/status) ($(nproc) CPUs)"
  # OpenROAD is built with GPU support; a GPU that it could find would be a machine difference.
  gpus=$(ls /dev/nvidia[0-9]* /dev/dri/renderD* /dev/kfd 2>/dev/null | tr '\n' ' ')
  echo "GPU devices: ${gpus:-none (no /dev/nvidia*, /dev/dri/renderD* or /dev/kfd)}"
  echo "[memory]"
  echo "total: $(awk '/^MemTotal/ {print $2, $3}' /proc/meminfo)"
  echo "[kernel]"
  echo "release: $(uname -srm)"
  echo "address-space randomization: $(cat /proc/sys/kernel/randomize_va_space 2>/dev/null || echo unread)"
  echo "personality: $(cat /proc/self/personality 2>/dev/null || echo unread)"
  echo "[C library]"
  echo "version: $(version ldd --version)"
  if [ -x $ldso ] && $ldso --list-diagnostics > /dev/null 2>&1; then
    $ldso --list-diagnostics | grep -E '^(dl_hwcaps_subdirs|dl_hwcaps_subdirs_active|x86\.cpu_features\.(isa_1|preferred\..*|features\[0x[0-9a-f]+\]\.active\[0x[0-9a-f]+\]|rep_movsb_threshold|rep_stosb_threshold|non_temporal_threshold|data_cache_size|shared_cache_size|level1_dcache_size|level2_cache_size|level3_cache_size))=' \
      | sed 's/^/loader: /'
  else
    echo "loader: unread"
  fi
  echo "[environment]"
  for var in GLIBC_TUNABLES OMP_NUM_THREADS OMP_PROC_BIND OMP_PLACES OMP_DYNAMIC OMP_WAIT_POLICY \
             OMP_THREAD_LIMIT GOMP_CPU_AFFINITY GOMP_SPINCOUNT MALLOC_ARENA_MAX MALLOC_ARENA_TEST \
             MALLOC_TOP_PAD_ MALLOC_MMAP_THRESHOLD_ LD_PRELOAD LD_LIBRARY_PATH LANG LC_ALL TZ; do
    echo "$var: ${!var-unset}"
  done
  echo "[tools]"
  for tool in openroad openroad.bin yosys yosys.bin yosys-abc sta klayout iverilog vvp verilator \
              sby magic netgen ngspice make bash patch python3 g++ gcc; do
    path=$(command -v $tool 2>/dev/null)
    if [ -z "$path" ]; then echo "$tool: unread (not on PATH)"; continue; fi
    case $tool in
      openroad|openroad.bin|sta) v=$(version $path -version) ;;
      yosys|yosys.bin) v=$(version $path -V) ;;
      yosys-abc) v="(no version option)" ;;
      klayout) v=$(version $path -v) ;;
      iverilog) v=$(version $path -V) ;;
      vvp) v=$(version $path -V) ;;
      magic) v=$(version $path --version) ;;
      netgen) v=$(version $path -batch quit) ;;
      ngspice) v=$(timeout 20 $path -v 2>&1 < /dev/null | grep -m1 -i ngspice | tr -s ' ') ;;
      *) v=$(version $path --version) ;;
    esac
    echo "$tool: $path, $v, $(sum "$(readlink -f "$path")")"
  done
  # The Verilator on PATH is a script that runs the verilator_bin beside it and reads its root.
  verilator_dir=$(dirname "$(readlink -f "$(command -v verilator)")" 2>/dev/null)
  if [ -x "$verilator_dir/verilator_bin" ]; then
    echo "verilator_bin: $verilator_dir/verilator_bin, $(sum "$verilator_dir/verilator_bin")"
    echo "verilator root: $(dirname "$verilator_dir")/share/verilator, $(tree_sum "$(dirname "$verilator_dir")/share/verilator")"
  else
    echo "verilator_bin: unread"
  fi
  for py in "${PYTHON_EXE:-/opt/eda/bin/python3}" /usr/bin/python3; do
    echo "python $py: $(version $py --version), $(sum "$(readlink -f "$py")")"
  done
  signoff_path=$(command -v signoff 2>/dev/null)
  if [ -n "$signoff_path" ]; then
    signoff_home=$(dirname "$(dirname "$(readlink -f "$signoff_path")")")
    echo "signoff: $signoff_path, package $signoff_home, $(tree_sum "$signoff_home")"
  else
    echo "signoff: unread (not on PATH)"
  fi
  echo "[OpenROAD's shared libraries]"
  bin=$(command -v openroad.bin || command -v openroad)
  if ldd "$bin" > /dev/null 2>&1; then
    ldd "$bin" | awk '$3 ~ /^\// {print $1, $3}' | LC_ALL=C sort | while read -r name path; do
      echo "$name: $(sum "$(readlink -f "$path")")"
    done
  else
    echo "ldd: unread"
  fi
  echo "[kit and flow files]"
  echo "FLOW_HOME: $flow_home"
  echo "platforms/asap7: $(tree_sum "$flow_home/platforms/asap7")"
  echo "scripts: $(tree_sum "$flow_home/scripts")"
  echo "util: $(tree_sum "$flow_home/util")"
  echo "Makefile: $(sum "$flow_home/Makefile")"
} > "$record"

digest=$(sha256sum < "$record" | cut -c1-64)
cp "$record" "$build/machine/$digest.txt" && cp "$record" "$build/machine.txt"
rm -f "$record"
if grep -q 'unread' "$build/machine.txt"; then
  echo "machine record: $digest ($build/machine.txt), with facts left unread:"
  grep 'unread' "$build/machine.txt"
else
  echo "machine record: $digest ($build/machine.txt)"
fi
