# Patched DEF in which an untouched net has one wire end moved by 5 nm
# Fails with: changed and not touched: ['_000001_']
/^    - _000001_ /,/ ;$/s/( 20160 584220 ) ( 20640 \* )/( 20160 584220 ) ( 20645 * )/
