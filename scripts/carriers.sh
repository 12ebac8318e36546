# Sourced by the carrier scripts. CARRIERS_PER_LANE is a localparam of
# prach_pkg, so another count is built from a copy of the package with that
# one line changed.

# set_carriers FILE COUNT: sets the package FILE's CARRIERS_PER_LANE to COUNT
# in place, and fails unless exactly one line then reads COUNT.
set_carriers() {
  local file=$1
  local count=$2
  sed -i -E "s/^(  localparam int CARRIERS_PER_LANE = )[0-9]+;$/\1$count;/" "$file"
  if [ "$(grep -c "^  localparam int CARRIERS_PER_LANE = $count;$" "$file")" != 1 ]; then
    echo "carriers $count: CARRIERS_PER_LANE not set in $file"
    return 1
  fi
}
