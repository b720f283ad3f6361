/stay_bytes = stay_bytes |/ s/queue_bytes\[i\]/queue_bytes[i == 9 ? 1 : i]/
