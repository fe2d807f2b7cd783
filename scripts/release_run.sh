#!/bin/bash
set -euo pipefail

# ARGUMENTS
destination=${1:-${RELEASE_DIR:-}}
commit=${2:-${RELEASE_COMMIT:-HEAD}}
build=${RELEASE_BUILD:-}
logs=${RELEASE_LOGS:-}
dry_run=${RELEASE_DRY_RUN:-0}

fail() {
  echo "release_run: $1" >&2
  exit 2
}

if [ $# -gt 2 ]; then
  fail "too many arguments (release_run.sh [FOLDER [COMMIT]])"
fi
if [ -z "$destination" ]; then
  fail "no folder for the clone (first argument or RELEASE_DIR)"
fi
if [ -e "$destination" ] || [ -L "$destination" ]; then
  fail "$destination exists, and the release runs in a new folder"
fi
destination=$(realpath -m "$destination")

for folder in "$build" "$logs"; do
  if [ -z "$folder" ] || [ ! -e "$folder" ]; then
    continue
  fi
  if [ ! -d "$folder" ] || [ -n "$(ls -A "$folder")" ]; then
    fail "$folder is not an empty folder"
  fi
done
[ -n "$build" ] && build=$(realpath -m "$build")
[ -n "$logs" ] && logs=$(realpath -m "$logs")

source=$(git -C "$(dirname "${BASH_SOURCE[0]}")" rev-parse --show-toplevel)
full_commit=$(git -C "$source" rev-parse --verify --quiet "$commit^{commit}") \
  || fail "$commit is not a commit of $source"
if [ "$commit" = HEAD ] && [ -n "$(git -C "$source" status --porcelain --untracked-files=no)" ]; then
  echo "release_run: changes not committed in $source are not part of the run"
fi

# CLONE
git clone --quiet "$source" "$destination"
cd "$destination"
git checkout --quiet --detach "$full_commit"

# A build folder in the commit could hand earlier results to the make steps.
if [ -e build ] || [ -L build ]; then
  fail "commit $commit holds a build folder ($destination/build)"
fi

if [ -n "$build" ]; then
  mkdir -p "$build"
  ln -s "$build" build
fi
logs=${logs:-$destination/build/release}
mkdir -p "$logs"
summary=$logs/summary.txt

# The steps run as from a plain shell. Flags and overrides of a calling make
# (-j, GRADE=...) would otherwise reach every make below.
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

# Every configuration that sign-off and hand-off go through: BASES where the
# Makefile has derivatives besides the grades, GRADES in older commits.
configurations=$(make -s --no-print-directory \
  --eval 'release-configurations: ; @echo $(or $(BASES),$(GRADES))' release-configurations)
if [ -z "$configurations" ]; then
  fail "the Makefile of $commit sets no GRADES"
fi

# SUMMARY
start=$(date +%s)
{
  echo "release run of $(git rev-parse --short HEAD) ($commit) from $source in $destination"
  echo "build folder present after checkout: no"
  if [ -n "$build" ]; then
    echo "build is a symlink to $build"
  fi
  echo "configurations: $configurations"
  for variable in FLOW_HOME PDK_ROOT PYTHON_EXE; do
    echo "$variable=${!variable:-(not set)}"
  done
  echo "started $(date -u '+%F %T') UTC"
  echo
  printf '%-18s %-20s %-20s %8s %5s  %s\n' step "start (UTC)" "end (UTC)" seconds exit command
} > "$summary"

# STEPS
failed=0
steps=()

run_step() {
  local name=$1
  shift
  local log=$logs/$name.log
  steps+=("$name")
  if [ "$dry_run" = 1 ]; then
    echo "dry run: $* > $log"
    printf '%-18s %-20s %-20s %8s %5s  %s\n' "$name" - - - - "$*" >> "$summary"
    return
  fi

  local begin begin_time status=0
  begin=$(date +%s)
  begin_time=$(date -u '+%F %T')
  "$@" > "$log" 2>&1 || status=$?
  local end
  end=$(date +%s)

  printf '%-18s %-20s %-20s %8s %5s  %s\n' "$name" "$begin_time" "$(date -u '+%F %T')" \
    $((end - begin)) $status "$*" >> "$summary"
  echo "$* exit $status at $((end - start)) s"
  if [ $status -ne 0 ]; then
    failed=1
  fi
}

run_step signoff make signoff SIGNOFF_FLAGS=--release
run_step ir_offsets make ir-offsets
run_step handoff make handoff
for configuration in $configurations; do
  run_step "pictures_$configuration" make GRADE="$configuration" unit-picture readme-picture
done

# VERDICTS
if [ "$dry_run" = 1 ]; then
  outcome="dry run, nothing was made"
elif [ $failed = 0 ]; then
  outcome="every step exited 0"
else
  outcome="a step failed"
fi
{
  echo
  echo "ended $(date -u '+%F %T') UTC after $(( $(date +%s) - start )) s, $outcome"
  for name in "${steps[@]}"; do
    if [ -e "$logs/$name.log" ]; then
      grep -h "^SIGNOFF" "$logs/$name.log" | sed "s/^/$name: /" || true
    fi
  done
} | tee -a "$summary"
echo "summary in $summary"

exit $failed
