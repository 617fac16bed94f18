# sourced by the own checks' scripts

# require_vars CHECK NAME...: stop with a FAIL line on the first variable that is not set
require_vars() {
  local check=$1 name
  shift
  for name in "$@"; do
    if [ -z "${!name:-}" ]; then
      echo "FAIL $check: $name is not set"
      exit 1
    fi
  done
}

# require_files CHECK FILE...: the same for a missing file
require_files() {
  local check=$1 file
  shift
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      echo "FAIL $check: $file is missing"
      exit 1
    fi
  done
}
