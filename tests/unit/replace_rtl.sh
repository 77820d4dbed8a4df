# Each file of UNIT_RTL takes the place of the rtl/ file of its name in the array rtl
for replacement in ${UNIT_RTL:-}; do
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = "rtl/$(basename "$replacement")" ]; then
      rtl[$index]=$(realpath "$replacement")
      echo "source ${rtl[$index]} in place of rtl/$(basename "$replacement")"
    fi
  done
done
