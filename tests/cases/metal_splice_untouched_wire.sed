# Patched DEF in which an untouched net has one wire end moved by 5 nm
# Fails with: changed and not touched: ['_000001_']
/^    - _000001_ /,/ ;$/s/NEW Metal3 ( 26335 595980 ) ( 36960 \* )/NEW Metal3 ( 26335 595980 ) ( 36965 * )/
