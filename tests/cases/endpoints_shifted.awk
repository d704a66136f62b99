# An endpoint list with every slack 0.40 ns better than the checkpoint saw
{ printf "%s %.4f\n", $1, $2 + 0.40 }
