# rename_credit made an output in the func slow model
/pin("rename_credit")/,/direction/ s/direction : input;/direction : output;/
